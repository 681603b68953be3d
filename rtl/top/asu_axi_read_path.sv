// Read data capture and conversion into fill transfers

module asu_axi_read_path
  import asu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             axi_rvalid,
  output logic             axi_rready,
  input  logic [1:0]       axi_rid,
  input  logic [255:0]     axi_rdata,
  input  logic             axi_rerror,
  input  logic             axi_rlast,

  output logic [BANKS-1:0] fill_valid,
  output logic [63:0]      fill_data,
  output logic             fill_error,
  input  logic [BANKS-1:0] fill_credit,

  output logic             read_error
);

  logic              rready_q;
  logic              take;
  logic              capture_valid_q;
  logic [255:0]      capture_data_q;
  logic [1:0]        capture_id_q;
  logic              capture_error_q;
  logic              capture_last_q;
  logic              capture_clk;
  logic [BANKS-1:0]  capture_bank;
  logic              credit_ready;
  logic              load;
  logic [1:0]        remaining_q;
  logic              shift;
  logic [63:0]       slot0_q;
  logic [63:0]       slot1_q;
  logic [63:0]       slot2_q;
  logic [1:0]        convert_id_q;
  logic              convert_error_q;
  logic              convert_clk;
  logic              shift_clk;
  logic [BANKS-1:0]  line_credit_q;
  logic [BANKS-1:0]  line_error_q;
  logic [BANKS-1:0]  credit_taken;
  logic              line_failed;
  logic              read_error_q;
  logic [BANKS-1:0]  fill_valid_q;
  logic [63:0]       fill_data_q;
  logic              fill_error_q;
  logic              output_clk;

  // Take a beat whenever the capture register is free
  assign take = axi_rvalid & rready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      rready_q <= ~((capture_valid_q & ~load) | take);
      capture_valid_q <= (capture_valid_q & ~load) | take;
    end
  end

  asu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data_q <= axi_rdata;
    capture_id_q <= axi_rid;
    capture_error_q <= axi_rerror;
    capture_last_q <= axi_rlast;
  end

  assign axi_rready = rready_q;

  // Start a beat once the converter is empty; the first beat of a line needs the bank's line credit
  assign capture_bank = BANKS'(1) << capture_id_q;
  assign credit_ready = capture_last_q | (|(line_credit_q & capture_bank));
  assign load = capture_valid_q & (remaining_q == 2'd0) & credit_ready;
  assign shift = remaining_q != 2'd0;
  assign credit_taken = (load & ~capture_last_q) ? capture_bank : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= 2'd0;
      line_credit_q <= '1;
    end else begin
      if (load) begin
        remaining_q <= 2'd3;
      end else if (shift) begin
        remaining_q <= remaining_q - 2'd1;
      end
      line_credit_q <= (line_credit_q & ~credit_taken) | fill_credit;
    end
  end

  // Hold lanes 1 to 3 of the beat and move them down one per cycle
  asu_clock_gate u_convert_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(convert_clk)
  );

  asu_clock_gate u_shift_gate (
    .clk(clk),
    .enable(load | shift),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge convert_clk) begin
    slot2_q <= capture_data_q[255:192];
    convert_id_q <= capture_id_q;
    convert_error_q <= capture_error_q;
  end

  always_ff @(posedge shift_clk) begin
    slot0_q <= load ? capture_data_q[127:64] : slot1_q;
    slot1_q <= load ? capture_data_q[191:128] : slot2_q;
  end

  // Drive one transfer per cycle to the bank named by the beat's ID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= '0;
    end else if (load) begin
      fill_valid_q <= capture_bank;
    end else if (shift) begin
      fill_valid_q <= BANKS'(1) << convert_id_q;
    end else begin
      fill_valid_q <= '0;
    end
  end

  asu_clock_gate u_output_gate (
    .clk(clk),
    .enable(load | shift),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    fill_data_q <= load ? capture_data_q[63:0] : slot0_q;
    fill_error_q <= load ? capture_error_q : convert_error_q;
  end

  assign fill_valid = fill_valid_q;
  assign fill_data = fill_data_q;
  assign fill_error = fill_error_q;

  // Count a line once if either of its beats carried an error
  assign line_failed = capture_error_q | (|(line_error_q & capture_bank));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_error_q <= '0;
      read_error_q <= 1'b0;
    end else begin
      read_error_q <= load & capture_last_q & line_failed;
      if (load && !capture_last_q) begin
        line_error_q <= (line_error_q & ~capture_bank) | (capture_error_q ? capture_bank : '0);
      end else if (load) begin
        line_error_q <= line_error_q & ~capture_bank;
      end
    end
  end

  assign read_error = read_error_q;

endmodule
