// Banyoles-ASU shared definitions

package asu_pkg;

  // sizes
  localparam int PLANES = 8;
  localparam int BANKS = 4;
  localparam int ADDR_W = 40;
  localparam int WORD_ADDR_W = 38;
  localparam int LINE_ADDR_W = 34;
  localparam int INDEX_W = 6;
  localparam int TAG_W = 28;
  localparam int REQ_TAG_W = 16;
  localparam int PLANE_W = 3;

  // request flit on a plane link
  localparam int REQ_FLIT_W = 128;
  localparam int REQ_OPCODE_LSB = 0;
  localparam int REQ_ADDR_LSB = 4;
  localparam int REQ_OPERAND_LSB = 42;
  localparam int REQ_COMPARE_LSB = 74;
  localparam int REQ_TAG_LSB = 106;

  // response flit on a plane link
  localparam int RSP_FLIT_W = 64;
  localparam int RSP_VALUE_LSB = 0;
  localparam int RSP_TAG_LSB = 32;
  localparam int RSP_STATUS_LSB = 48;

  // request word from the ingress to a bank: the used flit bits and the plane
  localparam int BANK_REQ_W = 125;
  localparam int BANK_REQ_PLANE_LSB = 122;

  // response word from a bank to the ingress
  localparam int BANK_RSP_W = 53;
  localparam int BANK_RSP_PLANE_LSB = 50;

  // opcodes
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SMIN = 4'd1;
  localparam logic [3:0] OP_SMAX = 4'd2;
  localparam logic [3:0] OP_UMIN = 4'd3;
  localparam logic [3:0] OP_UMAX = 4'd4;
  localparam logic [3:0] OP_AND = 4'd5;
  localparam logic [3:0] OP_OR = 4'd6;
  localparam logic [3:0] OP_XOR = 4'd7;
  localparam logic [3:0] OP_XCHG = 4'd8;
  localparam logic [3:0] OP_CAS = 4'd9;
  localparam logic [3:0] OP_FADD = 4'd10;
  localparam logic [3:0] OP_BFADD = 4'd11;

  // response status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_FILL_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BAD_OPCODE = 2'd2;

  // response pool entries of one bank, each a response credit of the bank
  localparam int RESPONSE_ENTRIES = 23;
  localparam int RESPONSE_COUNT_W = $clog2(RESPONSE_ENTRIES + 3);

  // bank number of a line address: XOR fold of addr[39:6] to two bits
  function automatic logic [1:0] bank_of_line(input logic [LINE_ADDR_W-1:0] line);
    logic [1:0] folded;
    folded = 2'b00;
    for (int i = 0; i < LINE_ADDR_W; i = i + 2) begin
      folded = folded ^ line[i +: 2];
    end
    return folded;
  endfunction

endpackage
