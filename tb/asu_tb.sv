// Top-level testbench of asu_top

`timescale 1ns / 1ps

module asu_tb;

  import asu_ref_pkg::*;
  import asu_tb_pkg::*;

  localparam logic [2:0] NODE = 3'd5;
  localparam int PLANES = 8;
  localparam int REQUEST_BUFFER = 8;

  // Clocks and resets
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    realtime high_time;
    realtime low_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = $rtoi(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  initial begin
    #0.737;
    forever begin
      #2.0 ring_clk = ~ring_clk;
    end
  end

  // Design ports
  logic scan_en = 1'b0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;
  logic [2:0] ring_node_id = NODE;

  logic [7:0] plane_req_valid = '0;
  logic [1023:0] plane_req_flit = '0;
  logic [7:0] plane_req_credit;
  logic [7:0] plane_rsp_valid;
  logic [511:0] plane_rsp_flit;
  logic [7:0] plane_rsp_credit = '0;
  logic [7:0] plane_link_up;

  logic axi_awvalid;
  logic axi_awready;
  logic [1:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [1:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [1:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_flit = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_flit;

  asu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ring_node_id(ring_node_id),
    .plane_req_valid(plane_req_valid),
    .plane_req_flit(plane_req_flit),
    .plane_req_credit(plane_req_credit),
    .plane_rsp_valid(plane_rsp_valid),
    .plane_rsp_flit(plane_rsp_flit),
    .plane_rsp_credit(plane_rsp_credit),
    .plane_link_up(plane_link_up),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_flit(ring_in_flit),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit(ring_out_flit)
  );

  asu_axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  // Bench state
  serial_checker check = new;
  string test_name = "workload";
  string revision = "base";
  bit seeded = 0;
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit checks_on = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Errors of the bench, the serial-order checker and the memory model
  function automatic int all_errors();
    return errors + check.errors + u_memory.errors;
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // Fabric plane models

  int request_credits [PLANES] = '{default: 0};
  int response_credits [PLANES] = '{default: 0};
  bit link_state [PLANES] = '{default: 0};
  bit withhold [PLANES] = '{default: 0};
  int credit_window = 32;
  int credit_interval [PLANES] = '{default: 0};
  longint request_credit_pulses [PLANES] = '{default: 0};
  longint last_request_cycle [PLANES] = '{default: -100};
  int send_queue [PLANES][$];
  int tag_owner [65536];
  logic [15:0] next_tag = '0;
  int outstanding = 0;
  longint answered_total = 0;
  longint answered_on_plane [PLANES] = '{default: 0};
  bit junk_on_link_down = 0;
  logic [33:0] read_error_lines [$];
  int fill_error_answers = 0;
  logic [33:0] write_error_lines [$];

  initial begin
    foreach (tag_owner[i]) begin
      tag_owner[i] = -1;
    end
  end

  function automatic logic [127:0] request_flit(int id);
    logic [127:0] flit;
    flit = '0;
    flit[3:0] = check.log[id].opcode;
    flit[41:4] = check.log[id].addr[39:2];
    flit[73:42] = check.log[id].operand;
    flit[105:74] = check.log[id].compare;
    flit[121:106] = check.log[id].tag;
    flit[127:122] = check.log[id].tag[5:0] ^ 6'h2A;
    return flit;
  endfunction

  function automatic logic [15:0] free_tag();
    while (tag_owner[next_tag] >= 0) begin
      next_tag++;
    end
    next_tag++;
    return next_tag - 16'd1;
  endfunction

  function automatic bit line_in(logic [33:0] line, logic [33:0] lines [$]);
    foreach (lines[i]) begin
      if (lines[i] == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Requests in flight on a plane whose link went down are lost
  function automatic void lose_plane(int plane);
    int lost;
    lost = 0;
    foreach (tag_owner[t]) begin
      if (tag_owner[t] >= 0 && check.log[tag_owner[t]].plane == plane) begin
        check.log[tag_owner[t]].lost = 1;
        if (check.log[tag_owner[t]].opcode < 4'd12) begin
          u_memory.known_atomic_done(check.log[tag_owner[t]].addr[39:6]);
        end
        tag_owner[t] = -1;
        outstanding--;
        lost++;
      end
    end
    if (lost > 0) begin
      $display("  plane %0d link down at cycle %0d, %0d requests in flight dropped", plane, cycle,
               lost);
    end
  endfunction

  function automatic void take_response(int plane, logic [63:0] flit);
    int id;
    logic [3:0] opcode;
    logic [1:0] status;
    logic [31:0] old;
    logic [15:0] tag;

    tag = flit[47:32];
    status = flit[49:48];
    old = flit[31:0];
    if (flit[63:50] != 0) begin
      fail($sformatf("plane %0d response bits [63:50] not zero: %016h", plane, flit));
    end
    id = tag_owner[tag];
    if (id < 0) begin
      fail($sformatf("plane %0d response with tag %04h that is not outstanding", plane, tag));
      return;
    end
    if (check.log[id].plane != plane) begin
      fail($sformatf("response with tag %04h on plane %0d, request was sent on plane %0d", tag,
                     plane, check.log[id].plane));
      return;
    end
    tag_owner[tag] = -1;
    outstanding--;
    if (check.log[id].opcode < 4'd12) begin
      u_memory.known_atomic_done(check.log[id].addr[39:6]);
    end
    answered_total++;
    answered_on_plane[plane]++;
    check.log[id].done = 1;
    check.log[id].old = old;
    check.log[id].status = status;
    check.log[id].answered = cycle - 1;
    opcode = check.log[id].opcode;

    // status rules
    if (opcode >= 4'd12) begin
      if (status != 2'd2) begin
        fail($sformatf("opcode %0d answered with status %0d, expected 2", opcode, status));
        return;
      end
    end else if (status == 2'd1) begin
      fill_error_answers++;
      if (!line_in(check.log[id].addr[39:6], read_error_lines)) begin
        fail($sformatf("%s at %010h answered with fill error status, no read error injected",
                       op_name(opcode), check.log[id].addr));
      end
      if (old != 0) begin
        fail($sformatf("fill error answer carries old value %08h, expected 0", old));
      end
    end else if (status != 2'd0) begin
      fail($sformatf("%s at %010h answered with status %0d", op_name(opcode),
                     check.log[id].addr, status));
      return;
    end
    check.answer(id);
  endfunction

  int reset_edges = 0;
  int release_edges = 0;
  bit release_watch = 0;
  bit valid_reset_watch = 0;
  int valid_high_edges [3] = '{default: 0};
  int valid_last_edge [3] = '{default: 0};
  string valid_names [3] = '{"axi_awvalid", "axi_wvalid", "axi_arvalid"};

  // Bit 0 is awvalid, bit 1 wvalid and bit 2 arvalid
  logic [2:0] axi_valids;
  assign axi_valids = {axi_arvalid, axi_wvalid, axi_awvalid};

  always @(posedge clk) begin
    logic [7:0] valid_next;
    logic [1023:0] flit_next;
    logic [7:0] credit_next;

    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: run %s passed %0d cycles", test_name, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end

    // reset behaviour at the ports
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      release_watch = 1;
    end else begin
      reset_edges = 0;
      release_edges++;
    end
    if (checks_on && (reset_edges > 4 || (rst_n && release_watch && release_edges <= 2))) begin
      if (plane_link_up != 0 || plane_req_credit != 0 || plane_rsp_valid != 0) begin
        fail($sformatf("core in reset: link_up %02h req_credit %02h rsp_valid %02h",
                       plane_link_up, plane_req_credit, plane_rsp_valid));
      end
      if (axi_awvalid || axi_wvalid || axi_arvalid || axi_rready || axi_bready) begin
        fail("core in reset: an AXI4 valid or ready output is high");
      end
    end

    // A timing exception on the rise of rst_n at the AXI4 valid outputs rests
    // on these staying low at the first four edges after it
    if (checks_on && rst_n && release_edges <= 4 && axi_valids != 0) begin
      fail($sformatf("edge %0d after rst_n rose: awvalid %0d wvalid %0d arvalid %0d, all must stay low for four edges",
                     release_edges, axi_awvalid, axi_wvalid, axi_arvalid));
    end

    // note the AXI4 valids at each edge while rst_n is low
    if (valid_reset_watch && !rst_n) begin
      for (int v = 0; v < 3; v++) begin
        if (axi_valids[v]) begin
          valid_high_edges[v]++;
          valid_last_edge[v] = reset_edges;
        end
      end
    end
    if (rst_n && release_watch && plane_link_up == 8'hFF) begin
      release_watch = 0;
      $display("  plane_link_up high %0d edges after the reset ended", release_edges - 1);
      if (release_edges - 1 > 6) begin
        fail($sformatf("plane_link_up rose %0d cycles after the reset ended, limit 6",
                       release_edges - 1));
      end
    end
    if (rst_n && release_watch && release_edges > 12) begin
      fail("plane_link_up did not rise after the reset");
      release_watch = 0;
    end

    valid_next = '0;
    flit_next = '0;
    credit_next = '0;
    for (int p = 0; p < PLANES; p++) begin
      // sample the plane outputs
      if (!plane_link_up[p]) begin
        if (link_state[p]) begin
          lose_plane(p);
        end
        link_state[p] = 0;
        request_credits[p] = 0;
        response_credits[p] = 0;
        request_credit_pulses[p] = 0;
        if (checks_on && rst_n && reset_edges == 0 && (plane_req_credit[p] || plane_rsp_valid[p]))
        begin
          fail($sformatf("plane %0d credit or response while plane_link_up is low", p));
        end
      end else if (checks_on) begin
        link_state[p] = 1;
        if (plane_req_credit[p]) begin
          request_credits[p]++;
          request_credit_pulses[p]++;
          if (request_credits[p] > REQUEST_BUFFER) begin
            fail($sformatf("plane %0d holds %0d request credits, the buffer has %0d", p,
                           request_credits[p], REQUEST_BUFFER));
          end
        end
        if (plane_rsp_valid[p]) begin
          if (response_credits[p] == 0) begin
            fail($sformatf("plane %0d sent a response without a credit", p));
          end else begin
            response_credits[p]--;
          end
          take_response(p, plane_rsp_flit[64*p +: 64]);
        end
      end

      // drive the next cycle
      if (link_state[p]) begin
        if (request_credits[p] > 0 && send_queue[p].size() > 0 &&
            check.log[send_queue[p][0]].earliest <= cycle) begin
          int id;
          logic [37:0] word;
          id = send_queue[p].pop_front();
          word = check.log[id].addr[39:2];
          if (!check.known(word)) begin
            check.touch(word, u_memory.read_word(check.log[id].addr));
          end
          check.log[id].tag = free_tag();
          check.log[id].sent = cycle;
          check.log[id].issued = 1;
          tag_owner[check.log[id].tag] = id;
          outstanding++;
          if (check.log[id].opcode < 4'd12) begin
            u_memory.known_atomic_sent(check.log[id].addr[39:6]);
          end
          request_credits[p]--;
          last_request_cycle[p] = cycle;
          valid_next[p] = 1'b1;
          flit_next[128*p +: 128] = request_flit(id);
        end
        // a slow fabric grants one credit every credit_interval cycles
        if (!withhold[p] && response_credits[p] < credit_window &&
            (credit_interval[p] == 0 || (cycle + p) % credit_interval[p] == 0)) begin
          credit_next[p] = 1'b1;
          response_credits[p]++;
        end
      end else if (junk_on_link_down && checks_on && !rst_n && reset_edges > 4) begin
        // These flits must be ignored: an exchange that would overwrite the word
        valid_next[p] = 1'b1;
        flit_next[128*p +: 128] = {6'd0, 16'hFFFF, 32'd0, 32'hDEAD_0BAD,
                                   38'(line_address(0, 1, 1, 0) >> 2), OP_XCHG};
      end
    end
    plane_req_valid <= valid_next;
    plane_req_flit <= flit_next;
    plane_rsp_credit <= credit_next;
  end


  // Ring master model

  longint ring_cycle = 0;
  bit ring_checks_on = 0;
  logic [47:0] ring_queue [$];
  bit ring_queue_valid [$];
  bit sent_valid [2] = '{default: 0};
  logic [47:0] sent_flit [2];
  bit ring_waiting = 0;
  bit ring_taken = 0;
  bit ring_bounced = 0;
  bit ring_answered = 0;
  logic [47:0] ring_request;
  logic [47:0] ring_response;
  longint ring_request_cycle = 0;
  int ring_latency = 0;
  int ring_latency_max = 0;
  int ring_passed = 0;
  int ring_bounces = 0;
  int scratch_write_answers = 0;
  bit ring_core_reset_seen = 0;

  function automatic bit own_request(logic [47:0] frame);
    return frame[44:42] == NODE && !frame[41];
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;

    // the frame driven two edges ago is on ring_out now
    if (ring_checks_on) begin
      if (sent_valid[1] && own_request(sent_flit[1])) begin
        if (ring_out_valid) begin
          if (ring_out_flit == sent_flit[1]) begin
            ring_bounced = 1;
            ring_bounces++;
          end else begin
            fail($sformatf("ring: request %012h for this node came out as %012h", sent_flit[1],
                           ring_out_flit));
          end
        end else begin
          ring_taken = 1;
        end
      end else if (sent_valid[1]) begin
        if (!ring_out_valid || ring_out_flit != sent_flit[1]) begin
          fail($sformatf("ring: frame %012h for node %0d not passed unchanged (out valid %0d %012h)",
                         sent_flit[1], sent_flit[1][44:42], ring_out_valid, ring_out_flit));
        end else begin
          ring_passed++;
        end
      end else if (ring_out_valid) begin
        if (ring_out_flit[44:40] == {NODE, 2'b11} && ring_out_flit[39:32] == 8'h01) begin
          scratch_write_answers++;
        end
        if (ring_waiting && ring_taken && ring_out_flit[41] && ring_out_flit[44:42] == NODE) begin
          ring_response = ring_out_flit;
          ring_answered = 1;
          ring_latency = int'(ring_cycle - ring_request_cycle);
        end else begin
          fail($sformatf("ring: unexpected frame %012h in an empty slot", ring_out_flit));
        end
      end
    end

    sent_valid[1] = sent_valid[0];
    sent_flit[1] = sent_flit[0];
    if (ring_queue.size() > 0) begin
      sent_valid[0] = ring_queue_valid.pop_front();
      sent_flit[0] = ring_queue.pop_front();
      if (sent_valid[0] && own_request(sent_flit[0])) begin
        ring_request_cycle = ring_cycle;
      end
    end else begin
      sent_valid[0] = 0;
      sent_flit[0] = {16'd0, random32()};
    end
    ring_in_valid <= sent_valid[0];
    ring_in_flit <= sent_flit[0];
  end

  function automatic logic [47:0] ring_frame(bit write, logic [7:0] address, logic [31:0] data,
                                             logic [2:0] node, bit response);
    return {2'b00, 1'b0, node, response, write, address, data};
  endfunction

  function automatic void ring_inject(logic [47:0] frame, bit valid);
    ring_queue.push_back(frame);
    ring_queue_valid.push_back(valid);
  endfunction

  // Frames for other nodes, which must pass unchanged
  function automatic void ring_inject_others(int count);
    for (int i = 0; i < count; i++) begin
      logic [2:0] node;
      node = 3'(random_below(8));
      if (node == NODE) begin
        node = node + 3'd1;
      end
      ring_inject(ring_frame(random32() % 2 == 1, 8'(random32()), random32(), node,
                             random32() % 2 == 1), random32() % 4 != 0);
    end
  endfunction

  // One register access; a request that comes back unserved is sent again
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data,
                             output logic [31:0] read_data, output bit error_bit);
    int attempts;
    int waited;
    read_data = '0;
    error_bit = 0;
    for (attempts = 0; attempts < 100; attempts++) begin
      ring_request = ring_frame(write, address, data, NODE, 1'b0);
      ring_waiting = 1;
      ring_taken = 0;
      ring_bounced = 0;
      ring_answered = 0;
      ring_inject(ring_request, 1'b1);
      waited = 0;
      while (!ring_answered && !ring_bounced && waited < 2000) begin
        @(negedge ring_clk);
        waited++;
      end
      if (ring_answered) begin
        break;
      end
      if (!ring_bounced) begin
        fail($sformatf("ring: no response to request %012h", ring_request));
        ring_waiting = 0;
        return;
      end
      repeat (3) @(negedge ring_clk);
    end
    ring_waiting = 0;
    if (attempts > 0) begin
      $display("  ring request %012h passed on unserved %0d times before it was taken", ring_request,
               attempts);
    end
    if (!ring_answered) begin
      fail($sformatf("ring: request %012h never taken", ring_request));
      return;
    end
    if (ring_response[40:32] != ring_request[40:32] || ring_response[47:46] != 0) begin
      fail($sformatf("ring: response %012h does not match request %012h", ring_response,
                     ring_request));
    end
    if (!ring_core_reset_seen && ring_latency > 22) begin
      fail($sformatf("ring: response after %0d ring cycles, limit 20", ring_latency - 2));
    end
    if (!ring_core_reset_seen && ring_latency > ring_latency_max) begin
      ring_latency_max = ring_latency;
    end
    read_data = ring_response[31:0];
    error_bit = ring_response[45];
  endtask

  task automatic ring_read_expect(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    bit error_bit;
    ring_access(1'b0, address, 32'd0, value, error_bit);
    if (error_bit || value != expected) begin
      fail($sformatf("ring: %s reads %08h error %0d, expected %08h", name, value, error_bit,
                     expected));
    end else begin
      $display("  ring read %s = %08h", name, value);
    end
  endtask

  // A write answers with the register's value from before the write
  task automatic ring_write_expect(logic [7:0] address, logic [31:0] data, bit expect_error,
                                   string name, logic [31:0] previous = 32'd0,
                                   bit check_previous = 0);
    logic [31:0] value;
    bit error_bit;
    ring_access(1'b1, address, data, value, error_bit);
    if (error_bit != expect_error) begin
      fail($sformatf("ring: write of %s gives error bit %0d, expected %0d", name, error_bit,
                     expect_error));
    end
    if (check_previous && !expect_error && value != previous) begin
      fail($sformatf("ring: write of %s answers %08h, expected the old value %08h", name, value,
                     previous));
    end
  endtask

  task automatic ring_read_error(logic [7:0] address);
    logic [31:0] value;
    bit error_bit;
    ring_access(1'b0, address, 32'd0, value, error_bit);
    if (!error_bit) begin
      fail($sformatf("ring: read of unknown address %02h gives no error", address));
    end
  endtask

  // Test helpers

  function automatic int send(int plane, logic [3:0] opcode, logic [39:0] addr,
                              logic [31:0] operand, logic [31:0] compare = 32'd0,
                              longint earliest = 0);
    int id;
    id = check.add_request(plane, opcode, addr, operand, compare, earliest);
    send_queue[plane].push_back(id);
    return id;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit quiet();
    int queued;
    queued = 0;
    for (int p = 0; p < PLANES; p++) begin
      queued += send_queue[p].size();
    end
    return queued == 0 && outstanding == 0 && u_memory.idle();
  endfunction

  // Wait for every answer, then check the serial order of every word
  task automatic drain(string label, int limit = 30000);
    longint start;
    int still;
    start = cycle;
    still = 0;
    while (still < 64) begin
      @(negedge clk);
      still = quiet() ? still + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("%s: not quiet after %0d cycles, %0d requests outstanding", label, limit,
                       outstanding));
        u_memory.report_state();
        report_outstanding();
        break;
      end
    end
    void'(check.settle_all());
    foreach (write_error_lines[i]) begin
      for (int w = 0; w < 16; w++) begin
        logic [37:0] word;
        word = {write_error_lines[i], 4'(w)};
        if (check.known(word)) begin
          check.rebase(word, u_memory.read_word({word, 2'b00}));
        end
      end
    end
    write_error_lines.delete();
    $display("  %s: quiet at cycle %0d, %0d answers, %0d operations in serial order", label,
             cycle, answered_total, check.settled_ops);
  endtask


  function automatic void report_outstanding();
    int shown;
    shown = 0;
    foreach (tag_owner[t]) begin
      if (tag_owner[t] >= 0 && shown < 8) begin
        request_t r;
        r = check.log[tag_owner[t]];
        $display("    waiting: %s at %010h plane %0d tag %04h sent %0d", op_name(r.opcode),
                 r.addr, r.plane, r.tag, r.sent);
        shown++;
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      if (send_queue[p].size() > 0) begin
        $display("    plane %0d: %0d requests not sent, %0d request credits", p,
                 send_queue[p].size(), request_credits[p]);
      end
    end
  endfunction

  // Read every touched word back with OR 0
  task automatic read_back(string label);
    int plane;
    plane = 0;
    foreach (check.words[w]) begin
      void'(send(plane, OP_OR, {w, 2'b00}, 32'd0));
      plane = (plane + 1) % PLANES;
    end
    drain({label, " read-back"});
  endtask

  // Compare the memory model with the checker for one line
  function automatic void check_memory_line(logic [39:0] addr, string label);
    int compared;
    compared = 0;
    for (int w = 0; w < 16; w++) begin
      logic [37:0] word;
      word = {addr[39:6], 4'(w)};
      if (check.known(word)) begin
        compared++;
        if (u_memory.read_word({word, 2'b00}) != check.value_of(word)) begin
          fail($sformatf("%s: memory word %010h holds %08h after write-back, expected %08h",
                         label, {word, 2'b00}, u_memory.read_word({word, 2'b00}),
                         check.value_of(word)));
        end
      end
    end
    if (compared == 0) begin
      fail($sformatf("%s: no known word in line %010h", label, addr));
    end
  endfunction

  function automatic void set_memory_defaults();
    u_memory.fill_delay = 12;
    u_memory.write_delay = 8;
    u_memory.delay_spread = 0;
    u_memory.ready_percent = 100;
    u_memory.read_ready_percent = -1;
    u_memory.write_ready_percent = -1;
    u_memory.aw_ready_percent = -1;
    u_memory.w_ready_percent = -1;
    u_memory.gap_percent = 0;
    u_memory.interleave = 0;
  endfunction

  function automatic void set_memory_stress();
    u_memory.fill_delay = 10;
    u_memory.write_delay = 5;
    u_memory.delay_spread = 60;
    u_memory.ready_percent = 50;
    u_memory.read_ready_percent = -1;
    u_memory.write_ready_percent = -1;
    u_memory.aw_ready_percent = -1;
    u_memory.w_ready_percent = -1;
    u_memory.gap_percent = 30;
    u_memory.interleave = 1;
  endfunction

  // Requests not yet sent are dropped, and every word is read again from memory
  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    for (int p = 0; p < PLANES; p++) begin
      send_queue[p].delete();
    end
    check.forget_all();
    #(period_ns * 0.61);
    rst_n = 1'b1;
  endtask

  task automatic wait_link_up();
    int waited;
    waited = 0;
    while (!(link_state[0] && link_state[PLANES-1]) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Start of every run: both resets together
  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // outputs are judged once the reset has reached every register
    repeat (6) @(negedge clk);
    checks_on = 1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b1;
    @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_checks_on = 1;
    wait_link_up();
    wait_cycles(12);
  endtask

  function automatic logic [3:0] random_int_op();
    logic [3:0] codes [10] = '{OP_ADD, OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX, OP_AND, OP_OR, OP_XOR,
                               OP_XCHG, OP_CAS};
    return codes[random_below(10)];
  endfunction

  function automatic logic [31:0] random_float(int exponent_low, int exponent_high);
    logic [7:0] exponent;
    exponent = 8'(exponent_low + random_below(exponent_high - exponent_low + 1));
    return {1'(random32()), exponent, 23'(random32())};
  endfunction

  logic [31:0] fp_corners [18] = '{
    32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h8000_0001, 32'h007F_FFFF, 32'h807F_FFFF,
    32'h0080_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F80_0000,
    32'hFF80_0000, 32'h7FC0_0000, 32'h7F80_0001, 32'hFFC1_2345, 32'h3380_0000, 32'h0040_0000
  };

  function automatic logic [31:0] corner_operand(bit bf16);
    logic [31:0] a;
    logic [31:0] b;
    a = fp_corners[random_below(18)];
    b = fp_corners[random_below(18)];
    if (random_below(4) == 0) begin
      a = random_float(100, 150);
    end
    return bf16 ? {a[31:16], b[31:16]} : a;
  endfunction

  function automatic logic [31:0] small_operand();
    logic [31:0] pool [8] = '{32'd0, 32'd1, 32'd2, 32'd3, 32'hFFFF_FFFF, 32'h8000_0000,
                              32'h7FFF_FFFF, 32'd100};
    if (random_below(2) == 0) begin
      return pool[random_below(8)];
    end
    return random32();
  endfunction

  // Answers so far, read at a falling edge
  function automatic longint answers_so_far();
    return answered_total;
  endfunction

  // Cycles from the request flit at the pins to the response flit
  function automatic int latency_of(int id);
    return int'(check.log[id].answered - check.log[id].sent);
  endfunction

  // Runs

  // Lines with distinct indices in every bank: int lines, then fp lines
  function automatic logic [39:0] work_address(int bank, int line, int word);
    return line_address(bank, line, 1, word);
  endfunction

  task automatic warm_lines(int lines_per_bank, string label);
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < lines_per_bank; l++) begin
        void'(send((b * lines_per_bank + l) % PLANES, OP_ADD, work_address(b, l, 0), 32'd1));
      end
    end
    drain(label);
  endtask

  task automatic run_workload();
    int fp_pointer [4];
    int bank_turn [PLANES];
    longint window_start;
    longint window_answers;
    longint end_cycle;
    int figure;

    $display("workload: warm 64 lines, then hits from all planes to all banks");
    warm_lines(16, "warm-up");

    end_cycle = cycle + 2800;
    window_start = 0;
    while (cycle < end_cycle) begin
      @(negedge clk);
      if (window_start == 0 && cycle >= end_cycle - 2400) begin
        window_start = cycle;
        window_answers = answers_so_far();
      end
      if (window_start != 0 && cycle == window_start + 2000) begin
        figure = int'((answers_so_far() - window_answers) * 1000 / 2000);
        $display("FIGURE hit_ops_per_kcycle %0d", figure);
        if (figure < 4000) begin
          fail($sformatf("hit throughput %0d per 1000 cycles, the specification gives 4000",
                         figure));
        end
      end
      for (int p = 0; p < PLANES; p++) begin
        while (send_queue[p].size() < 4) begin
          int bank;
          bank = (p + bank_turn[p]) % 4;
          bank_turn[p]++;
          if (random_below(5) == 0) begin
            int slot;
            slot = fp_pointer[bank];
            fp_pointer[bank] = (fp_pointer[bank] + 1) % 64;
            void'(send(p, random_below(2) == 0 ? OP_FADD : OP_BFADD,
                       work_address(bank, 12 + slot / 16, slot % 16), random_float(120, 130)));
          end else begin
            void'(send(p, random_int_op(), work_address(bank, random_below(12), random_below(16)),
                       small_operand(), small_operand()));
          end
        end
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      send_queue[p].delete();
    end
    drain("workload traffic");
    read_back("workload");
  endtask

  task automatic run_same_address();
    logic [39:0] addr;
    longint window_start;
    longint window_answers;
    int figure;

    addr = line_address(2, 9, 3, 5);
    $display("same_address: one word, integer then floating point");
    void'(send(0, OP_XCHG, addr, 32'd7));
    drain("warm-up");

    // integer atomics from every plane
    window_start = cycle + 300;
    while (cycle < window_start + 2100) begin
      @(negedge clk);
      if (cycle == window_start) begin
        window_answers = answers_so_far();
      end
      if (cycle == window_start + 2000) begin
        figure = int'((answers_so_far() - window_answers) * 1000 / 2000);
        $display("FIGURE same_address_int_ops_per_kcycle %0d", figure);
        if (figure < 1000) begin
          fail($sformatf("one word took %0d integer atomics per 1000 cycles, specified 1000",
                         figure));
        end
      end
      for (int p = 0; p < PLANES; p++) begin
        while (send_queue[p].size() < 2) begin
          logic [3:0] opcode;
          opcode = random_below(3) == 0 ? random_int_op() : OP_ADD;
          void'(send(p, opcode, addr, random32() | 32'd1, random32()));
        end
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      send_queue[p].delete();
    end
    drain("integer phase");

    // floating point from every plane
    void'(send(0, OP_XCHG, addr, 32'h3F80_0000));
    drain("fp start value");
    window_start = cycle + 300;
    while (cycle < window_start + 3100) begin
      @(negedge clk);
      if (cycle == window_start) begin
        window_answers = answers_so_far();
      end
      if (cycle == window_start + 3000) begin
        figure = int'((answers_so_far() - window_answers) * 1000 / 3000);
        $display("FIGURE same_address_fp_ops_per_kcycle %0d", figure);
        if (figure < 333) begin
          fail($sformatf("one word took %0d floating-point atomics per 1000 cycles, specified 333",
                         figure));
        end
      end
      for (int p = 0; p < PLANES; p++) begin
        while (send_queue[p].size() < 2) begin
          void'(send(p, random_below(4) == 0 ? OP_BFADD : OP_FADD, addr, random_float(110, 128)));
        end
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      send_queue[p].delete();
    end
    drain("fp phase");

    // both words of one 64-bit macro entry, from alternate planes
    for (int k = 0; k < 1200; k++) begin
      void'(send(k % PLANES, k % 5 == 0 ? OP_FADD : random_int_op(), {addr[39:3], 1'(k % 2), 2'b00},
                 k % 5 == 0 ? random_float(120, 127) : small_operand(), small_operand(),
                 cycle + k / 4));
    end
    drain("both words of one macro entry");
    read_back("same_address");
  endtask

  task automatic run_latency();
    int worst_int;
    int worst_fp;
    int worst_contended;
    int lone_fails;
    int id;
    int first;
    int second;
    logic [39:0] addr;

    $display("latency: isolated hits of every opcode, then close pairs on one word");
    warm_lines(4, "warm-up");
    worst_int = 0;
    worst_fp = 0;

    // lone hits
    for (int code = 0; code < 16; code++) begin
      for (int b = 0; b < 4; b++) begin
        addr = work_address(b, code % 4, (code + b) % 16);
        id = send((code + b) % PLANES, 4'(code), addr,
                  is_fp(4'(code)) ? random_float(120, 130) : small_operand(), small_operand(),
                  cycle + 1);
        drain_quiet(40);
        if (is_fp(4'(code))) begin
          worst_fp = latency_of(id) > worst_fp ? latency_of(id) : worst_fp;
        end else begin
          worst_int = latency_of(id) > worst_int ? latency_of(id) : worst_int;
        end
        if (latency_of(id) != 10) begin
          lone_fails++;
          if (lone_fails <= 4) begin
            fail($sformatf("lone %s hit in bank %0d answered in %0d cycles, specified 10",
                           op_name(4'(code)), b, latency_of(id)));
          end
        end
      end
      $display("  lone %s hit: %0d cycles", op_name(4'(code)), latency_of(id));
    end

    // pairs on one word: leader, then follower d cycles later
    for (int pair = 0; pair < 24; pair++) begin
      logic [3:0] leader;
      logic [3:0] follower;
      int distance;
      int plane_a;
      int plane_b;
      leader = pair % 2 == 0 ? OP_FADD : OP_BFADD;
      case (pair / 2 % 6)
        0: follower = OP_XCHG;
        1: follower = OP_ADD;
        2: follower = OP_CAS;
        3: follower = OP_FADD;
        4: follower = OP_BFADD;
        default: follower = OP_SMAX;
      endcase
      distance = 1 + (pair / 12) + (pair % 3 == 2 && is_fp(follower) ? 1 : 0);
      plane_a = pair % PLANES;
      plane_b = pair % 4 == 3 ? plane_a : (pair + 3) % PLANES;
      addr = work_address(pair % 4, 1 + pair % 3, pair % 16);
      first = send(plane_a, leader, addr, random_float(120, 127), 0, cycle + 2);
      second = send(plane_b, follower, addr,
                    is_fp(follower) ? random_float(120, 127) : small_operand(), small_operand(),
                    cycle + 2 + distance);
      drain_quiet(50);
      $display("  %s %0d cycle(s) behind %s on one word: %0d cycles (leader %0d)",
               op_name(follower), distance, op_name(leader), latency_of(second),
               latency_of(first));
      worst_fp = latency_of(first) > worst_fp ? latency_of(first) : worst_fp;
      if (is_fp(follower)) begin
        worst_fp = latency_of(second) > worst_fp ? latency_of(second) : worst_fp;
      end else begin
        worst_int = latency_of(second) > worst_int ? latency_of(second) : worst_int;
      end
    end

    // Three FP atomics in a row queue behind two leaders, which no limit covers,
    // so they are shown and left out of the figure
    for (int gap = 1; gap <= 3; gap++) begin
      addr = work_address(3, 2, gap);
      first = send(1, OP_FADD, addr, 32'h3F80_0000, 0, cycle + 2);
      second = send(2, OP_FADD, addr, 32'h4000_0000, 0, cycle + 2 + gap);
      id = send(3, OP_FADD, addr, 32'h4040_0000, 0, cycle + 2 + 2 * gap);
      drain_quiet(60);
      $display("  three FADD %0d apart: %0d, %0d, %0d cycles", gap, latency_of(first),
               latency_of(second), latency_of(id));
      worst_fp = latency_of(second) > worst_fp ? latency_of(second) : worst_fp;
    end
    addr = work_address(0, 3, 7);
    first = send(4, OP_ADD, addr, 32'd5, 0, cycle + 2);
    second = send(5, OP_XOR, addr, 32'h55, 0, cycle + 3);
    drain_quiet(40);
    $display("  XOR one cycle behind ADD: %0d cycles", latency_of(second));
    worst_int = latency_of(second) > worst_int ? latency_of(second) : worst_int;

    // A held integer atomic can meet another bank's hit at its plane's
    // arbiter. It is shown apart from the figures above and has no limit.
    worst_contended = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int other = 1; other < 4; other++) begin
        int hit;
        int hit_bank;
        hit_bank = (bank + other) % 4;
        addr = work_address(bank, 2, 8 + other);
        first = send(0, OP_FADD, addr, random_float(120, 127), 0, cycle + 2);
        second = send(1, OP_XCHG, addr, small_operand(), 0, cycle + 3);
        hit = send(1, OP_ADD, work_address(hit_bank, 3, 12 + other), 32'd3, 0, cycle + 5);
        drain_quiet(50);
        $display("  XCHG in bank %0d behind FADD, bank %0d hit on its plane: %0d cycles (hit %0d)",
                 bank, hit_bank, latency_of(second), latency_of(hit));
        worst_contended = latency_of(second) > worst_contended ? latency_of(second) :
                          worst_contended;
      end
    end

    drain("latency");
    $display("FIGURE hit_latency_int_cycles %0d", worst_int);
    $display("FIGURE hit_latency_fp_cycles %0d", worst_fp);
    $display("FIGURE hit_latency_int_contended_cycles %0d", worst_contended);
    if (worst_int > 12) begin
      fail($sformatf("integer hit latency %0d, limit 12", worst_int));
    end
    if (worst_fp > 14) begin
      fail($sformatf("floating-point hit latency %0d, limit 14", worst_fp));
    end
    read_back("latency");
  endtask

  // Wait for the answers without the full quiet check
  task automatic drain_quiet(int limit);
    int waited;
    waited = 0;
    while (waited < limit || !(outstanding == 0 && send_queue_empty())) begin
      @(negedge clk);
      waited++;
      if (waited > limit + 2000) begin
        fail("answers missing");
        report_outstanding();
        break;
      end
    end
  endtask

  function automatic bit send_queue_empty();
    for (int p = 0; p < PLANES; p++) begin
      if (send_queue[p].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic run_misses();
    logic [39:0] line_a;
    logic [39:0] line_b;
    logic [39:0] hot;
    logic [39:0] cold;
    int id;
    int waited;
    int hot_plane;

    $display("misses: fills, dirty evictions, conflicts on one index");
    u_memory.fill_delay = 30;

    // one miss per bank
    for (int b = 0; b < 4; b++) begin
      void'(send(b, OP_ADD, line_address(b, 20 + b, 2, 3), 32'd9));
    end
    drain("first misses");

    // dirty eviction and write-back, in every bank
    for (int b = 0; b < 4; b++) begin
      line_a = line_address(b, 5, 10, 0);
      line_b = line_address(b, 5, 11, 0);
      for (int w = 0; w < 16; w += 3) begin
        void'(send(w % PLANES, OP_XOR, line_a + 40'(4 * w), random32()));
      end
      drain("line A dirty");
      void'(send(1, OP_ADD, line_b + 40'd8, 32'd1));
      drain("line B evicts A");
      check_memory_line(line_a, "eviction of A");
      void'(send(2, OP_ADD, line_a + 40'd12, 32'd1));
      drain("line A evicts B");
      check_memory_line(line_b, "eviction of B");
    end

    // two lines on one index, back to back
    for (int round = 0; round < 8; round++) begin
      line_a = line_address(round % 4, 33, 20, 0);
      line_b = line_address(round % 4, 33, 21, 0);
      for (int k = 0; k < 6; k++) begin
        void'(send((round + k) % PLANES, random_int_op(), (k % 2 == 0 ? line_a : line_b) +
                   40'(4 * random_below(16)), small_operand(), small_operand(),
                   cycle + 1 + k * round / 2));
      end
      if (round % 2 == 1) begin
        drain("conflict round");
      end
    end
    drain("conflicts");

    // hits while the fill lands
    u_memory.fill_delay = 40;
    for (int b = 0; b < 4; b++) begin
      line_a = line_address(b, 40, 30, 0);
      void'(send(0, OP_ADD, line_a, 32'd1, 0, cycle + 1));
      for (int k = 20; k < 80; k++) begin
        void'(send(k % PLANES, random_int_op(), line_a + 40'(4 * (k % 16)), small_operand(),
                   small_operand(), cycle + 1 + k));
      end
      drain("hits as the fill lands");
    end

    // a hot line with a conflicting miss waiting
    u_memory.fill_delay = 20;
    hot = line_address(1, 50, 40, 0);
    cold = line_address(1, 50, 41, 0);
    void'(send(0, OP_ADD, hot, 32'd1));
    drain("hot line warm-up");
    id = -1;
    waited = 0;
    hot_plane = 0;
    while (waited < 1500) begin
      @(negedge clk);
      waited++;
      if (waited == 30) begin
        id = send(7, OP_ADD, cold + 40'd4, 32'd3);
      end
      if (id >= 0 && check.log[id].done) begin
        break;
      end
      if (send_queue[hot_plane].size() == 0) begin
        void'(send(hot_plane, OP_ADD, hot + 40'(4 * random_below(16)), 32'd1, 0, cycle + 1));
      end
      hot_plane = (hot_plane + 1) % 7;
    end
    if (id >= 0 && check.log[id].done) begin
      $display("  conflicting miss under a hot line completed in %0d cycles", latency_of(id));
    end else begin
      fail("conflicting miss under a hot line did not complete in 1500 cycles");
    end
    for (int p = 0; p < PLANES; p++) begin
      send_queue[p].delete();
    end
    drain("hot line");

    // a second atomic at every offset around the fill of its line
    u_memory.fill_delay = 15;
    for (int offset = 0; offset < 48; offset += 1) begin
      line_a = line_address(offset % 4, offset, 50, 0);
      void'(send(offset % PLANES, OP_ADD, line_a, 32'd2, 0, cycle + 1));
      void'(send((offset + 1) % PLANES, OP_XOR, line_a + 40'd4 * 40'(offset % 16), 32'h0F0F,
                 0, cycle + 1 + offset));
      drain_quiet(offset + 40);
    end
    drain("offsets around the fill");

    clean_evictions();
    clean_line_among_evictions();
    read_back("misses");
  endtask

  // A line is dirty only once an atomic with a known opcode has executed on it
  // since its fill, whether or not the value changed, and a clean line is
  // never written back. Lines C and D of one index evict each other in turn.
  task automatic clean_evictions();
    logic [39:0] line_c;
    logic [39:0] line_d;
    logic [37:0] word;
    int first_writes;

    u_memory.fill_delay = 20;
    for (int b = 0; b < 4; b++) begin
      line_c = line_address(b, 61, 130 + b, 0);
      line_d = line_address(b, 61, 140 + b, 0);
      first_writes = u_memory.writes;

      // fill C through unknown opcodes alone
      for (int k = 0; k < 4; k++) begin
        void'(send(k, 4'(12 + k), line_c + 40'(4 * (4 * k + 1)), random32(), random32()));
      end
      drain("unknown opcodes fill a line");

      // evict the clean C with D
      void'(send(4, OP_ADD, line_d + 40'd4, 32'd1));
      drain("clean line evicted");
      expect_writes(first_writes, "clean line evicted");

      // evict the dirty D through an unknown opcode on C
      void'(send(5, 4'd15, line_c + 40'd8, random32()));
      drain("dirty line evicted by an unknown opcode");
      expect_writes(first_writes + 1, "dirty line evicted by an unknown opcode");
      check_memory_line(line_d, "write-back of a line with an ADD");

      // dirty D with a failing compare-and-swap, evicting C
      word = line_d[39:2] + 38'd1;
      void'(send(6, OP_CAS, line_d + 40'd4, 32'hFEED_0000, check.value_of(word) + 32'd1));
      drain("failing compare-and-swap");
      expect_writes(first_writes + 1, "clean line evicted again");

      // dirty C with an AND of all ones, which keeps its value
      void'(send(7, OP_AND, line_c + 40'd8, 32'hFFFF_FFFF));
      drain("unchanged value");
      expect_writes(first_writes + 2, "line with a failing compare-and-swap evicted");
      check_memory_line(line_d, "write-back after a failing compare-and-swap");

      // evict C through an unknown opcode on D, then the clean D through one on C
      void'(send(0, 4'd12, line_d + 40'd36, random32()));
      drain("line with an unchanged value evicted");
      expect_writes(first_writes + 3, "line with an unchanged value evicted");
      check_memory_line(line_c, "write-back after an AND with all ones");
      void'(send(1, 4'd13, line_c + 40'd44, random32()));
      drain("clean line evicted after unknown opcodes");
      expect_writes(first_writes + 3, "clean line evicted after unknown opcodes");
    end
  endtask

  // A clean line stays clean while other indices of its bank are evicted and
  // filled, with unknown opcodes hitting it all the while
  task automatic clean_line_among_evictions();
    logic [39:0] line_a;
    logic [39:0] line_b;
    logic [39:0] line_f;
    int first_writes;

    u_memory.fill_delay = 12;
    for (int b = 0; b < 4; b++) begin
      line_a = line_address(b, 62, 160 + b, 0);
      line_b = line_address(b, 62, 170 + b, 0);
      first_writes = u_memory.writes;

      // dirty A, then evict it through an unknown opcode on B
      void'(send(0, OP_XOR, line_a + 40'd12, random32()));
      drain("dirty line");
      void'(send(1, 4'd14, line_b + 40'd12, random32()));
      drain("unknown opcode evicts a dirty line");
      expect_writes(first_writes + 1, "unknown opcode evicts a dirty line");

      // evict lines of another index in turn, through unknown opcodes and
      // XORs, while unknown opcodes hit B
      for (int round = 0; round < 6; round++) begin
        line_f = line_address(b, 63, 180 + 8 * b + round, 0);
        void'(send(2, round % 2 == 0 ? 4'd13 : OP_XOR, line_f + 40'(4 * round), random32(), 0,
                   cycle + 1));
        for (int k = 0; k < 48; k++) begin
          void'(send(3 + k % 5, 4'(12 + k % 4), line_b + 40'(4 * (k % 16)), random32(), 0,
                     cycle + 1 + k));
        end
        drain("evictions beside a clean line");
      end
      expect_writes(first_writes + 3, "evictions beside a clean line");

      // evict B with A, without a write-back
      void'(send(0, OP_ADD, line_a + 40'd12, 32'd1));
      drain("clean line evicted after evictions beside it");
      expect_writes(first_writes + 3, "clean line evicted after evictions beside it");
    end
  endtask

  function automatic void expect_writes(int expected, string label);
    if (u_memory.writes != expected) begin
      fail($sformatf("%s: %0d write-backs, expected %0d", label, u_memory.writes, expected));
    end
  endfunction

  task automatic run_replay_full();
    $display("replay_full: misses that fill the replay queue");
    u_memory.fill_delay = 150;

    // many misses to one bank, hits to another
    warm_lines(2, "warm-up");
    for (int k = 0; k < 24; k++) begin
      void'(send(k % PLANES, OP_ADD, line_address(0, 10 + k, 60, k % 16), 32'd1));
    end
    for (int k = 0; k < 40; k++) begin
      void'(send(k % PLANES, OP_XOR, work_address(1, k % 2, k % 16), random32(), 0, cycle + k));
    end
    drain("24 misses in bank 0");

    // many misses on one line
    for (int k = 0; k < 20; k++) begin
      void'(send(k % PLANES, random_int_op(), line_address(2, 30, 61, k % 16), small_operand(),
                 small_operand()));
    end
    drain("20 misses on one line");

    // the queue one short of full, then two more back to back
    u_memory.fill_delay = 90;
    for (int waiting = 2; waiting <= 17; waiting++) begin
      int bank;
      bank = waiting % 4;
      for (int k = 0; k < waiting; k++) begin
        void'(send(k % PLANES, OP_ADD, line_address(bank, k, 70 + waiting, 1), 32'd1));
      end
      void'(send(5, OP_ADD, line_address(bank, 40, 70 + waiting, 2), 32'd1, 0, cycle + 20));
      void'(send(6, OP_ADD, line_address(bank, 41, 70 + waiting, 3), 32'd1, 0, cycle + 21));
      drain_quiet(100);
    end
    drain("reservation at every fill level");
    read_back("replay_full");
  endtask

  task automatic run_axi();
    logic [39:0] line_e;
    logic [39:0] line_w;
    logic [39:0] line_v;
    int first_errors;

    $display("axi: back-pressure, reordering, interleaving and error responses");
    set_memory_stress();

    // conflicting random traffic
    for (int k = 0; k < 1500; k++) begin
      int bank;
      int index;
      bank = random_below(4);
      index = random_below(6);
      void'(send(random_below(PLANES), random_int_op(),
                 line_address(bank, index, random_below(3), random_below(16)), small_operand(),
                 small_operand(), cycle + k / 3));
    end
    drain("random traffic under stress");
    $display("  %0d reads and %0d writes, up to %0d reads outstanding", u_memory.reads,
             u_memory.writes, u_memory.max_reads_outstanding);

    // two dirty lines of one index in turn, with slow write responses, so
    // that each refill meets the write-back of its own line
    set_memory_defaults();
    u_memory.write_delay = 120;
    for (int k = 0; k < 24; k++) begin
      void'(send(k % PLANES, OP_ADD, line_address(k % 4, 52, 95 + (k / 4) % 2, k % 16),
                 32'd1 + 32'(k), 0, cycle + 1 + 25 * (k / 4)));
    end
    drain("dirty lines in turn under slow write responses");

    // read errors on fills
    set_memory_defaults();
    u_memory.fill_delay = 40;
    line_e = line_address(3, 44, 90, 0);
    read_error_lines.push_back(line_e[39:6]);
    u_memory.error_read(line_e, 2'd2, 2);
    first_errors = fill_error_answers;
    for (int k = 0; k < 4; k++) begin
      void'(send(k * 2, OP_ADD, line_e + 40'(4 * k), 32'd1, 0, cycle + k));
    end
    drain("SLVERR on the second beat of a fill");
    if (fill_error_answers - first_errors != 4) begin
      fail($sformatf("%0d of 4 waiting atomics got the fill error status",
                     fill_error_answers - first_errors));
    end
    read_error_lines.delete();
    void'(send(1, OP_ADD, line_e, 32'd1));
    drain("fill after the error");

    line_e = line_address(0, 45, 90, 0);
    read_error_lines.push_back(line_e[39:6]);
    u_memory.error_read(line_e, 2'd3, 3);
    first_errors = fill_error_answers;
    void'(send(3, OP_XCHG, line_e + 40'd8, 32'h1234_5678));
    void'(send(4, OP_FADD, line_e + 40'd8, 32'h3F80_0000));
    drain("DECERR on both beats of a fill");
    if (fill_error_answers - first_errors != 2) begin
      fail($sformatf("%0d of 2 waiting atomics got the fill error status",
                     fill_error_answers - first_errors));
    end
    read_error_lines.delete();
    void'(send(1, OP_ADD, line_e + 40'd8, 32'd1));
    drain("fill after the error");

    // write error on an eviction
    line_w = line_address(2, 46, 91, 0);
    line_v = line_address(2, 46, 92, 0);
    void'(send(0, OP_XOR, line_w + 40'd4, 32'hFFFF_0000));
    drain("dirty line");
    u_memory.error_write(line_w, 2'd2);
    write_error_lines.push_back(line_w[39:6]);
    void'(send(1, OP_ADD, line_v, 32'd1));
    drain("SLVERR on the write-back");
    void'(send(2, OP_ADD, line_w + 40'd4, 32'd1));
    drain("refill after the lost write");

    if (u_memory.read_errors_sent != 2 || u_memory.write_errors_sent != 1) begin
      fail("error responses were not all used");
    end
    ring_read_expect(8'h02, 32'd2, "READ_ERRORS");
    ring_read_expect(8'h03, 32'd1, "WRITE_ERRORS");
    ring_write_expect(8'h02, 32'd0, 0, "READ_ERRORS", 32'd2, 1);
    ring_read_expect(8'h02, 32'd0, "READ_ERRORS after clear");

    fill_error_after_valid_line();
    fill_error_among_waiting_lines();
    fills_of_every_bank();
    fills_of_every_bank_reads_throttled();
    ring_read_expect(8'h02, 32'(u_memory.read_errors_sent - 2), "READ_ERRORS");

    // read every word back before the core resets forget them
    read_back("axi before the core resets");
    valids_in_reset();

    // more stress with the counters clear
    set_memory_stress();
    for (int k = 0; k < 600; k++) begin
      void'(send(random_below(PLANES), random_below(8) == 0 ? OP_FADD : random_int_op(),
                 line_address(random_below(4), random_below(3), random_below(3),
                              random_below(16)), small_operand(), small_operand(), cycle + k / 2));
    end
    drain("second stress phase");
    set_memory_defaults();
    read_back("axi");
  endtask

  // A failed fill installs nothing, even where the index held a valid line, so
  // the next atomic to the line misses, fills again and sees memory
  task automatic fill_error_after_valid_line();
    logic [39:0] line_v;
    logic [39:0] line_e;
    int ids[$];
    int reads;

    set_memory_defaults();
    u_memory.fill_delay = 30;
    for (int b = 0; b < 4; b++) begin
      line_v = line_address(b, 48 + b, 93, 0);
      line_e = line_address(b, 48 + b, 94, 0);

      // make the index valid and dirty
      void'(send(b, OP_XOR, line_v + 40'd20, random32()));
      void'(send(b + 1, OP_ADD, line_v + 40'd52, 32'd7));
      drain("valid line before the fill error");

      // fail the fill of another line of that index, on beat 0, 1 or both
      read_error_lines.push_back(line_e[39:6]);
      u_memory.error_read(line_e, b % 2 == 0 ? 2'd2 : 2'd3, b % 3 + 1);
      ids.delete();
      for (int k = 0; k < 3; k++) begin
        ids.push_back(send((b + 2 * k) % PLANES, k == 1 ? OP_XCHG : OP_ADD,
                           line_e + 40'(4 * (1 + 6 * k)), 32'd1 + 32'(k)));
      end
      drain("fill error where a valid line stood");
      expect_fill_errors(ids, "fill error where a valid line stood");
      check_memory_line(line_v, "write-back before the failed fill");
      read_error_lines.delete();

      // read words of both beats from memory again
      reads = u_memory.reads;
      void'(send((b + 3) % PLANES, OP_OR, line_e + 40'd4, 32'd0));
      void'(send((b + 4) % PLANES, OP_ADD, line_e + 40'd56, 32'd1));
      drain("first atomics after the failed fill");
      if (u_memory.reads == reads) begin
        fail($sformatf("line %010h was not read again after its failed fill", line_e));
      end
      void'(send((b + 5) % PLANES, OP_ADD, line_v + 40'd20, 32'd1));
      drain("victim line again");
    end
  endtask

  // Several lines of one bank wait in its replay queue while one of their fills
  // fails; only the atomics of that line answer with status 1. Line Z holds
  // back the fill of X, its index partner, and a run of FP atomics on one word
  // of Y spreads Y's replays, so that the next fill lands while they go on.
  // A round sends at most 16 atomics to its bank, so with the replay queue of
  // 16 entries every one of them waits there for its fill. With a smaller
  // queue some wait in the input queue instead and may miss again after the
  // failed fill, which the exact status check does not allow for.
  task automatic fill_error_among_waiting_lines();
    logic [39:0] lines [4];
    int line_of [$];
    int ids [$];
    int failing;
    int plane;
    int chain;
    int delays [4] = '{12, 20, 30, 40};
    int roles [3] = '{3, 1, 2};

    set_memory_defaults();
    for (int round = 0; round < 16; round++) begin
      lines[0] = line_address(round % 4, 56, 100 + round, 0);
      lines[1] = line_address(round % 4, 56, 120 + round, 0);
      lines[2] = line_address(round % 4, 57, 100 + round, 0);
      lines[3] = line_address(round % 4, 58, 100 + round, 0);
      failing = roles[round % 3];
      chain = 8 + round % 3;
      u_memory.fill_delay = delays[round / 4];
      u_memory.delay_spread = round % 2 == 1 ? 10 : 0;
      read_error_lines.push_back(lines[failing][39:6]);
      u_memory.error_read(lines[failing], round % 2 == 0 ? 2'd2 : 2'd3, round % 3 + 1);
      ids.delete();
      line_of.delete();
      plane = round;

      // send Z, then X on three words or one, then the run on Y, then W
      for (int k = 0; k < 2; k++) begin
        ids.push_back(send(plane++ % PLANES, OP_ADD, lines[0] + 40'(4 * (7 * k + 1)), 32'd1,
                           0, cycle));
        line_of.push_back(0);
      end
      for (int k = 0; k < 3; k++) begin
        if (round % 2 == 0) begin
          ids.push_back(send(plane++ % PLANES, OP_ADD, lines[1] + 40'(4 * (5 * k + 2)), 32'd1,
                             0, cycle + 1));
        end else begin
          ids.push_back(send(plane++ % PLANES, OP_FADD, lines[1] + 40'd44,
                             random_float(120, 127), 0, cycle + 1));
        end
        line_of.push_back(1);
      end
      for (int k = 0; k < chain; k++) begin
        ids.push_back(send(plane++ % PLANES, round % 4 < 2 ? OP_FADD : OP_BFADD,
                           lines[2] + 40'(4 * (round % 16)), random_float(120, 127), 0,
                           cycle + 2));
        line_of.push_back(2);
      end
      ids.push_back(send(plane++ % PLANES, OP_XOR, lines[3] + 40'd60, random32(), 0, cycle + 3));
      line_of.push_back(3);
      drain("one failed fill among waiting lines");

      for (int i = 0; i < ids.size(); i++) begin
        request_t r;
        r = check.log[ids[i]];
        if (!r.done) begin
          continue;
        end
        if (line_of[i] == failing && r.status != 2'd1) begin
          fail($sformatf("%s at %010h waited for its line's failed fill, status %0d, expected 1",
                         op_name(r.opcode), r.addr, r.status));
        end else if (line_of[i] != failing && r.status != 2'd0) begin
          fail($sformatf("%s at %010h answered status %0d while only line %010h failed its fill",
                         op_name(r.opcode), r.addr, r.status, lines[failing]));
        end
      end
      read_error_lines.delete();
    end
    set_memory_defaults();
  endtask

  // Reads issued on AXI4 since the last read of each bank
  bit read_watch = 0;
  int reads_since [4] = '{default: 0};
  int reads_since_max [4] = '{default: 0};
  int reads_of_bank [4] = '{default: 0};

  always @(posedge clk) begin
    if (read_watch && rst_n && axi_arvalid && axi_arready) begin
      for (int b = 0; b < 4; b++) begin
        if (b == int'(axi_arid)) begin
          reads_since[b] = 0;
          reads_of_bank[b]++;
        end else begin
          reads_since[b]++;
          reads_since_max[b] = reads_since[b] > reads_since_max[b] ? reads_since[b]
                                                                    : reads_since_max[b];
        end
      end
    end
  end

  // All four banks miss continuously while arready is high in 5% of cycles,
  // so every bank always has fill requests waiting for the port. Unknown
  // opcodes keep the lines clean, to leave the write channel idle. No bank may
  // see more than 16 reads of other banks between two of its own (four turns
  // of the four banks), and each takes at least an eighth of the reads. An
  // arbiter that starves one bank fails both.
  task automatic fills_of_every_bank();
    int seed [4] = '{default: 0};
    int limit;

    $display("  every bank misses continuously under read address back-pressure");
    set_memory_defaults();
    u_memory.fill_delay = 4;
    u_memory.ready_percent = 5;
    limit = 16;
    for (int step = 0; step < 3000; step++) begin
      @(negedge clk);
      if (step == 200) begin
        reads_since = '{default: 0};
        reads_since_max = '{default: 0};
        reads_of_bank = '{default: 0};
        read_watch = 1;
      end
      for (int p = 0; p < PLANES; p++) begin
        while (send_queue[p].size() < 2) begin
          int bank;
          bank = p % 4;
          seed[bank]++;
          void'(send(p, 4'd12 + 4'(seed[bank] % 4),
                     line_address(bank, seed[bank] % 64, 300 + seed[bank] / 64, p), 32'd1));
        end
      end
    end
    read_watch = 0;
    for (int b = 0; b < 4; b++) begin
      $display("  bank %0d: %0d reads, at most %0d reads of other banks between two of its own",
               b, reads_of_bank[b], reads_since_max[b]);
      if (reads_since_max[b] > limit) begin
        fail($sformatf("bank %0d waited through %0d reads of other banks, limit %0d", b,
                       reads_since_max[b], limit));
      end
      if (reads_of_bank[b] * 8 < reads_of_bank.sum()) begin
        fail($sformatf("bank %0d issued only %0d of %0d reads while missing continuously", b,
                       reads_of_bank[b], reads_of_bank.sum()));
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      send_queue[p].delete();
    end
    drain("every bank missing continuously");
    set_memory_defaults();
  endtask

  // Write-backs issued while the reads are watched
  int writes_watched = 0;

  always @(posedge clk) begin
    if (read_watch && rst_n && axi_awvalid && axi_awready) begin
      writes_watched++;
    end
  end

  // The same check with arready alone held to 5%. Throttling awready and
  // wready too, as above, lets one write-back hold the shared write buffer for
  // about 70 cycles, and a bank whose miss unit waits for it has no fill
  // request at the port. With the write channels free every bank keeps fill
  // requests waiting. Every index is dirtied first, so that the misses of the
  // window still evict dirty lines.
  task automatic fills_of_every_bank_reads_throttled();
    int seed [4] = '{default: 0};
    int limit;

    $display("  every bank misses continuously under back-pressure on read addresses only");
    set_memory_defaults();

    // dirty one line of every index in every bank
    for (int index = 0; index < 64; index++) begin
      for (int b = 0; b < 4; b++) begin
        void'(send((index + b) % PLANES, OP_ADD, line_address(b, index, 480, 1), 32'd1));
      end
    end
    drain("one dirty line on every index");

    // miss continuously, reads throttled alone
    u_memory.fill_delay = 4;
    u_memory.read_ready_percent = 5;
    u_memory.write_ready_percent = 100;
    limit = 16;
    for (int step = 0; step < 3000; step++) begin
      @(negedge clk);
      if (step == 200) begin
        reads_since = '{default: 0};
        reads_since_max = '{default: 0};
        reads_of_bank = '{default: 0};
        writes_watched = 0;
        read_watch = 1;
      end
      for (int p = 0; p < PLANES; p++) begin
        while (send_queue[p].size() < 2) begin
          int bank;
          bank = p % 4;
          seed[bank]++;
          void'(send(p, 4'd12 + 4'(seed[bank] % 4),
                     line_address(bank, seed[bank] % 64, 500 + seed[bank] / 64, p), 32'd1));
        end
      end
    end
    read_watch = 0;

    // check the gaps and shares
    $display("  reads only throttled: %0d reads and %0d write-backs in the window",
             reads_of_bank.sum(), writes_watched);
    for (int b = 0; b < 4; b++) begin
      $display("  bank %0d: %0d reads, at most %0d reads of other banks between two of its own",
               b, reads_of_bank[b], reads_since_max[b]);
      if (reads_since_max[b] > limit) begin
        fail($sformatf({"reads only throttled: bank %0d waited through %0d reads of other ",
                        "banks, limit %0d"}, b, reads_since_max[b], limit));
      end
      if (reads_of_bank[b] * 8 < reads_of_bank.sum()) begin
        fail($sformatf({"reads only throttled: bank %0d issued only %0d of %0d reads while ",
                        "missing continuously"}, b, reads_of_bank[b], reads_of_bank.sum()));
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      send_queue[p].delete();
    end
    drain("every bank missing continuously, reads only throttled");
    set_memory_defaults();
  endtask

  // A core reset while one AXI4 valid waits for its ready. The ready of one
  // channel is held low while a miss evicts a dirty line: AW and W for the
  // write-back, AR for the fill read that follows. The valid must be low 10 ps
  // after rst_n falls and at every edge while it is low.
  task automatic valids_in_reset();
    logic [39:0] line_a;
    logic [39:0] line_b;
    real fractions [3] = '{0.37, 0.55, 0.81};
    int high;
    int waited;
    int ids [$];

    for (int channel = 0; channel < 3; channel++) begin
      $display("  core reset while %s waits for its ready", valid_names[channel]);
      set_memory_defaults();
      line_a = line_address(channel, 42, 620 + channel, 0);
      line_b = line_address(channel, 42, 630 + channel, 0);

      // make line A dirty
      void'(send(channel, OP_XOR, line_a + 40'd12, random32()));
      void'(send(channel + 1, OP_ADD, line_a + 40'd44, 32'd5));
      drain("dirty line before the held ready");

      // hold one ready low and evict A with a miss on B
      case (channel)
        0: u_memory.aw_ready_percent = 0;
        1: u_memory.w_ready_percent = 0;
        default: u_memory.read_ready_percent = 0;
      endcase
      void'(send(channel + 2, OP_ADD, line_b + 40'd8, 32'd1));

      // wait for the valid to stay high for three edges
      high = 0;
      waited = 0;
      while (high < 3 && waited < 400) begin
        @(negedge clk);
        waited++;
        high = axi_valids[channel] ? high + 1 : 0;
      end
      if (high < 3) begin
        fail($sformatf("%s did not rise and wait for its ready", valid_names[channel]));
      end

      // drop rst_n between two edges and look 10 ps later
      @(posedge clk);
      #(period_ns * fractions[channel]);
      valid_high_edges = '{default: 0};
      valid_last_edge = '{default: 0};
      valid_reset_watch = 1;
      rst_n = 1'b0;
      #0.010;
      if (axi_valids != 0) begin
        fail($sformatf("10 ps after rst_n fell with %s waiting: awvalid %0d wvalid %0d arvalid %0d, all must be low",
                       valid_names[channel], axi_awvalid, axi_wvalid, axi_arvalid));
      end

      // hold the reset for six edges, then release it between two edges
      repeat (6) @(posedge clk);
      for (int p = 0; p < PLANES; p++) begin
        send_queue[p].delete();
      end
      check.forget_all();
      #(period_ns * 0.61);
      rst_n = 1'b1;
      valid_reset_watch = 0;
      for (int v = 0; v < 3; v++) begin
        if (valid_high_edges[v] > 0) begin
          fail($sformatf("%s high at %0d clk edges while rst_n was low, the last %0d edges after the fall",
                         valid_names[v], valid_high_edges[v], valid_last_edge[v]));
        end
      end
      set_memory_defaults();
      wait_link_up();

      // send traffic to both lines and to other banks
      ids.delete();
      ids.push_back(send(0, OP_ADD, line_a + 40'd12, 32'd1));
      ids.push_back(send(1, OP_XOR, line_b + 40'd8, 32'h0000_FFFF));
      for (int k = 0; k < 24; k++) begin
        ids.push_back(send(k % PLANES, random_int_op(),
                           line_address(k % 4, 43, 640 + k / 4, k % 16), small_operand(),
                           small_operand(), cycle + k));
      end
      drain("traffic after a reset with a valid waiting");
      foreach (ids[i]) begin
        if (!check.log[ids[i]].done || check.log[ids[i]].status != 2'd0) begin
          fail($sformatf("%s at %010h after the reset with %s waiting was not served",
                         op_name(check.log[ids[i]].opcode), check.log[ids[i]].addr,
                         valid_names[channel]));
        end
      end
    end
  endtask

  // Every atomic listed waited for a failed fill and answers status 1
  function automatic void expect_fill_errors(int ids [$], string label);
    foreach (ids[i]) begin
      request_t r;
      r = check.log[ids[i]];
      if (r.done && r.status != 2'd1) begin
        fail($sformatf("%s: %s at %010h answered status %0d, expected 1", label,
                       op_name(r.opcode), r.addr, r.status));
      end
    end
  endfunction

  // The other planes must keep the rate they had before plane 3 held its credits
  task automatic run_credits();
    longint mark;
    longint mark_others;
    longint held_before;
    int bank_turn [PLANES];
    int full_rate;
    int others_rate;
    int held_rate;

    $display("credits: plane 3 withholds response credits while the others run");
    warm_lines(16, "warm-up");
    for (int step = 0; step < 2600; step++) begin
      @(negedge clk);

      // all planes at full load, then plane 3 without credits
      if (step == 300) begin
        mark = answered_total;
        mark_others = answered_total - answered_on_plane[3];
      end
      if (step == 1000) begin
        full_rate = int'((answered_total - mark) * 1000 / 700);
        others_rate = int'((answered_total - answered_on_plane[3] - mark_others) * 1000 / 700);
        $display("  all planes answered %0d per 1000 cycles, planes other than 3 answered %0d",
                 full_rate, others_rate);
        withhold[3] = 1;
      end
      if (step == 1600) begin
        mark = answered_total - answered_on_plane[3];
        held_before = answered_on_plane[3];
      end
      if (step == 2599) begin
        held_rate = int'((answered_total - answered_on_plane[3] - mark) * 1000 / 999);
        $display("  planes other than 3 answered %0d per 1000 cycles while plane 3 was held",
                 held_rate);
        if (held_rate * 100 < others_rate * 95) begin
          fail($sformatf("other planes slowed to %0d per 1000 cycles, against %0d before",
                         held_rate, others_rate));
        end
        if (answered_on_plane[3] != held_before) begin
          fail("plane 3 answered without credits");
        end
      end
      for (int p = 0; p < PLANES; p++) begin
        while (send_queue[p].size() < 4) begin
          int bank;
          bank = (p + bank_turn[p]) % 4;
          bank_turn[p]++;
          void'(send(p, random_int_op(), work_address(bank, random_below(12), random_below(16)),
                     small_operand(), small_operand()));
        end
      end
    end
    $display("  plane 3: %0d requests waiting for response credits", outstanding_on(3));
    for (int p = 0; p < PLANES; p++) begin
      send_queue[p].delete();
    end
    wait_cycles(200);
    withhold[3] = 0;
    drain("credits returned");
    pools_full();
    plane_cap(5, 2, 1);
    capped_planes_on_own_banks();
    read_back("credits");
  endtask

  // Every plane grants response credits slowly while all planes send to all
  // banks at full rate, so that every bank's response pool fills with
  // responses for several planes. Then the credits come at full rate again.
  task automatic pools_full();
    int bank_turn [PLANES];
    int most;
    int least;
    longint answered_before;

    $display("  slow response credits on every plane, all planes to all banks");
    credit_window = 2;
    for (int p = 0; p < PLANES; p++) begin
      credit_interval[p] = 4 + p % 5;
    end
    answered_before = answered_total;
    for (int step = 0; step < 1500; step++) begin
      @(negedge clk);
      for (int p = 0; p < PLANES; p++) begin
        while (send_queue[p].size() < 4) begin
          int bank;
          bank = (p + bank_turn[p]) % 4;
          bank_turn[p]++;
          void'(send(p, random_int_op(), work_address(bank, random_below(16), random_below(16)),
                     small_operand(), small_operand()));
        end
      end
    end
    most = 0;
    least = 1 << 30;
    for (int p = 0; p < PLANES; p++) begin
      most = outstanding_on(p) > most ? outstanding_on(p) : most;
      least = outstanding_on(p) < least ? outstanding_on(p) : least;
    end
    $display("  %0d answers in 1500 cycles, %0d requests waiting, %0d to %0d per plane",
             answered_total - answered_before, outstanding, least, most);

    // check that the pools filled: their 80 entries plus half the request buffers
    if (outstanding < 4 * 20 + PLANES * REQUEST_BUFFER / 2) begin
      fail($sformatf("only %0d requests waiting: the response pools did not fill", outstanding));
    end

    // release the credits
    for (int p = 0; p < PLANES; p++) begin
      send_queue[p].delete();
      credit_interval[p] = 0;
    end
    credit_window = 32;
    drain("response pools full, then credits at full rate");
  endtask

  // A plane that grants no response credits has at most 10 requests
  // outstanding in one bank, so exactly 10 of its request buffer entries
  // come back as credits. A second bank takes 10 more of them.
  task automatic plane_cap(int plane, int bank, int other_bank);
    longint base;
    longint held_answers;
    int returned;

    $display("  plane %0d holds back response credits and sends to bank %0d only", plane, bank);
    for (int round = 0; round < 2; round++) begin
      take_response_credits(plane);
      base = request_credit_pulses[plane];
      held_answers = answered_on_plane[plane];
      if (request_credits[plane] != REQUEST_BUFFER) begin
        fail($sformatf("plane %0d holds %0d request credits while idle, expected %0d", plane,
                       request_credits[plane], REQUEST_BUFFER));
      end

      // 18 requests: the 8 credits held, then the 10 the cap lets back
      if (round == 0) begin
        for (int k = 0; k < 18; k++) begin
          void'(send(plane, OP_ADD, work_address(bank, k % 16, k / 16), 32'd1));
        end
        wait_cycles(300);
        returned = int'(request_credit_pulses[plane] - base);
        $display("  %0d request credits came back for 18 requests to bank %0d", returned, bank);
        if (returned != 10) begin
          fail($sformatf("plane %0d got %0d request credits back with bank %0d at its cap, expected 10",
                         plane, returned, bank));
        end
        if (outstanding_on(plane) != 18 || send_queue[plane].size() != 0) begin
          fail($sformatf("plane %0d: %0d of 18 requests outstanding, expected all", plane,
                         outstanding_on(plane)));
        end
      end else begin
        // 10 to one bank and 10 to another all leave the buffer
        for (int k = 0; k < 10; k++) begin
          void'(send(plane, OP_XOR, work_address(bank, k, 3), 32'(k)));
        end
        wait_cycles(200);
        returned = int'(request_credit_pulses[plane] - base);
        if (returned != 10) begin
          fail($sformatf("plane %0d got %0d request credits back for 10 requests to bank %0d",
                         plane, returned, bank));
        end
        for (int k = 0; k < 10; k++) begin
          void'(send(plane, OP_XOR, work_address(other_bank, k, 4), 32'(k)));
        end
        wait_cycles(200);
        returned = int'(request_credit_pulses[plane] - base);
        $display("  %0d request credits came back for 10 requests to bank %0d and 10 to bank %0d",
                 returned, bank, other_bank);
        if (returned != 20) begin
          fail($sformatf("plane %0d got %0d request credits back, expected 20 with 10 in each of two banks",
                         plane, returned));
        end

        // both banks at the cap: one more to each stays in the buffer
        void'(send(plane, OP_XOR, work_address(bank, 10, 3), 32'd1));
        void'(send(plane, OP_XOR, work_address(other_bank, 10, 4), 32'd1));
        wait_cycles(200);
        returned = int'(request_credit_pulses[plane] - base);
        if (returned != 20) begin
          fail($sformatf("plane %0d got %0d request credits back with two banks at the cap, expected 20",
                         plane, returned));
        end
      end
      if (answered_on_plane[plane] != held_answers) begin
        fail($sformatf("plane %0d answered without response credits", plane));
      end
      withhold[plane] = 0;
      drain("plane cap released");
    end
  endtask

  // A count over 1,000 cycles moves by a few answers with the responses that
  // wait in the pools at its two ends, so it may fall short of the bar by up
  // to one cycle of the four banks' answers
  localparam int WINDOW_SLACK = 4;

  // Planes at their cap, each in a bank of its own, must not slow the other
  // planes. The first arrangement puts planes 5 and 1 at banks 0 and 2, the
  // next 19 pair every plane with others and take every ordered pair of banks,
  // and the last caps three planes. Each is judged at the workload run's
  // 4,000 answers per 1,000 cycles, and so is each baseline with the capped
  // planes idle.
  task automatic capped_planes_on_own_banks();
    int planes [$];
    int banks [$];
    int none [$];
    int figure;
    int failed;
    int lowest;
    string name;

    $display("  planes at their cap, each in a bank of its own, beside free planes at full rate");
    warm_lines(8, "eight lines in every bank");

    // measure the baseline with planes 5 and 1 idle
    planes = '{5, 1};
    capped_arrangement(planes, none, figure);
    $display("  six free planes with planes 5 and 1 idle: %0d per 1000 cycles", figure);
    void'(below_bar("six free planes with planes 5 and 1 idle", figure));

    // cap two planes at a time
    failed = 0;
    lowest = 0;
    for (int i = 0; i < 20; i++) begin
      if (i == 0) begin
        planes = '{5, 1};
        banks = '{0, 2};
      end else begin
        planes = '{i % PLANES, (i + 1 + i % 7) % PLANES};
        banks = '{i % 4, (i + 1 + i / 4 % 3) % 4};
      end
      capped_arrangement(planes, banks, figure);
      name = $sformatf("planes %0d and %0d capped at banks %0d and %0d", planes[0], planes[1],
                       banks[0], banks[1]);
      $display("  %s: %0d per 1000 cycles", name, figure);
      if (i == 0 || figure < lowest) begin
        lowest = figure;
      end
      failed += below_bar(name, figure);
    end
    $display("FIGURE capped_planes_lowest_ops_per_kcycle %0d", lowest);
    $display("  %0d of 20 arrangements of two capped planes fell below the bar", failed);

    // cap three planes, after their own baseline
    planes = '{5, 1, 6};
    banks = '{0, 2, 3};
    capped_arrangement(planes, none, figure);
    $display("  five free planes with planes 5, 1 and 6 idle: %0d per 1000 cycles", figure);
    void'(below_bar("five free planes with planes 5, 1 and 6 idle", figure));
    capped_arrangement(planes, banks, figure);
    $display("FIGURE three_capped_planes_ops_per_kcycle %0d", figure);
    void'(below_bar("planes 5, 1 and 6 capped at banks 0, 2 and 3", figure));
  endtask

  function automatic int below_bar(string label, int figure);
    if (figure < 4000 - WINDOW_SLACK) begin
      fail($sformatf("%s: the free planes answered %0d per 1000 cycles, specified 4000", label,
                     figure));
      return 1;
    end
    return 0;
  endfunction

  // Each capped plane uses up its response credits and sends 10 hits to its
  // bank, whose responses then wait in that bank's pool. With no banks given
  // the planes stay idle. The free planes then send hits at full rate for
  // 1,500 cycles, each plane to banks 0 to 3 in turn, and the figure is the
  // number of their answers in cycles 400 to 1,400.
  task automatic capped_arrangement(int planes [$], int banks [$], output int figure);
    bit free [PLANES];
    int bank_turn [PLANES];
    longint mark;

    free = '{default: 1};
    foreach (planes[i]) begin
      free[planes[i]] = 0;
    end

    // cap each plane in its bank
    foreach (banks[i]) begin
      take_response_credits(planes[i]);
    end
    foreach (banks[i]) begin
      for (int k = 0; k < 10; k++) begin
        void'(send(planes[i], random_int_op(), work_address(banks[i], k % 8, 2 * k),
                   small_operand(), small_operand()));
      end
      wait_cycles(30);
    end
    foreach (banks[i]) begin
      if (outstanding_on(planes[i]) != 10 || send_queue[planes[i]].size() != 0) begin
        fail($sformatf("plane %0d has %0d of 10 requests waiting in bank %0d", planes[i],
                       outstanding_on(planes[i]), banks[i]));
      end
    end

    // send from the free planes at full rate
    mark = 0;
    figure = 0;
    for (int step = 0; step < 1500; step++) begin
      @(negedge clk);
      if (step == 400 || step == 1400) begin
        longint answers;
        answers = 0;
        for (int p = 0; p < PLANES; p++) begin
          answers += free[p] ? answered_on_plane[p] : 0;
        end
        if (step == 400) begin
          mark = answers;
        end else begin
          figure = int'(answers - mark);
        end
      end
      for (int p = 0; p < PLANES; p++) begin
        while (free[p] && send_queue[p].size() < 4) begin
          void'(send(p, random_int_op(),
                     work_address(bank_turn[p] % 4, random_below(8), random_below(16)),
                     small_operand(), small_operand()));
          bank_turn[p]++;
        end
      end
    end

    // release the capped planes
    for (int p = 0; p < PLANES; p++) begin
      send_queue[p].delete();
    end
    foreach (planes[i]) begin
      withhold[planes[i]] = 0;
    end
    drain("capped planes released");
  endtask

  // Use up the response credits that the plane has granted, then grant no more
  task automatic take_response_credits(int plane);
    int count;
    withhold[plane] = 1;
    wait_cycles(4);
    count = response_credits[plane];
    for (int k = 0; k < count; k++) begin
      void'(send(plane, OP_OR, work_address(k % 4, k / 4, 7), 32'd0));
    end
    drain("response credits used up");
    if (response_credits[plane] != 0) begin
      fail($sformatf("plane %0d still holds %0d response credits", plane,
                     response_credits[plane]));
    end
  endtask

  function automatic int outstanding_on(int plane);
    int count;
    count = 0;
    foreach (tag_owner[t]) begin
      if (tag_owner[t] >= 0 && check.log[tag_owner[t]].plane == plane) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic run_core_reset();
    int id;
    logic [31:0] value;
    bit error_bit;

    $display("core_reset: a core reset alone in mid-traffic");
    warm_lines(8, "warm-up");
    ring_write_expect(8'h01, 32'hCAFE_F00D, 0, "SCRATCH");
    ring_read_expect(8'h01, 32'hCAFE_F00D, "SCRATCH");

    // traffic with hits and misses, then the reset
    u_memory.fill_delay = 30;
    for (int k = 0; k < 600; k++) begin
      void'(send(k % PLANES, random_int_op(),
                 line_address(random_below(4), random_below(12), random_below(2),
                              random_below(16)), small_operand(), small_operand(), cycle + k / 6));
    end
    wait_cycles(60);
    junk_on_link_down = 1;
    ring_core_reset_seen = 1;
    fork
      begin
        core_reset(8);
        junk_on_link_down = 0;

        // first access the link allows
        id = send(0, OP_ADD, line_address(0, 1, 1, 0), 32'd5);
        while (!check.log[id].issued) begin
          @(negedge clk);
        end
        $display("  first request after the reset sent at cycle %0d", check.log[id].sent);
        wait_cycles(20);
        for (int p = 1; p < PLANES; p++) begin
          if (request_credits[p] != REQUEST_BUFFER) begin
            fail($sformatf("plane %0d holds %0d request credits after the link came up, expected %0d",
                           p, request_credits[p], REQUEST_BUFFER));
          end
        end
      end
      begin
        // a ring access while the core is in reset waits for it
        repeat (2) @(negedge ring_clk);
        ring_access(1'b0, 8'h01, 32'd0, value, error_bit);
        if (value != 0 || error_bit) begin
          fail($sformatf("SCRATCH read across the core reset gives %08h, expected reset value 0",
                         value));
        end else begin
          $display("  ring read across the core reset: SCRATCH = 0");
        end
      end
    join
    drain("first access after the reset");
    ring_core_reset_seen = 0;

    // normal traffic again
    for (int k = 0; k < 400; k++) begin
      void'(send(k % PLANES, random_int_op(),
                 line_address(random_below(4), random_below(12), random_below(2),
                              random_below(16)), small_operand(), small_operand(), cycle + k / 4));
    end
    drain("traffic after the reset");
    ring_read_expect(8'h01, 32'd0, "SCRATCH after the core reset");

    reset_during_eviction();
    reset_with_every_plane_busy();
    counters_after_reset();
    reset_during_ring_access();
    reset_around_ring_write();
    read_back("core_reset");
  endtask

  // A core reset while all eight planes send, then the first access the link
  // allows on every plane. Flits sent while the link is down must be ignored.
  task automatic reset_with_every_plane_busy();
    int first [PLANES];
    logic [39:0] addr;

    set_memory_defaults();
    for (int round = 0; round < 6; round++) begin
      warm_lines(8, "lines warm before the reset");

      // hits at full rate, then the reset once every plane has just sent
      for (int step = 0; step < 500; step++) begin
        @(negedge clk);
        for (int p = 0; p < PLANES; p++) begin
          while (send_queue[p].size() < 4) begin
            addr = work_address(random_below(4), random_below(8), random_below(16));
            void'(send(p, random_int_op(), addr, small_operand(), small_operand()));
          end
        end
        if (step >= 30 + 7 * round && every_plane_sent(2)) begin
          break;
        end
      end
      if (!every_plane_sent(2)) begin
        fail("the planes were not all sending before the reset");
      end
      junk_on_link_down = 1;
      core_reset(4 + round);
      junk_on_link_down = 0;

      // queued now, so each goes in the first cycle its plane holds a credit
      for (int p = 0; p < PLANES; p++) begin
        addr = p < 4 ? line_address(0, 1, 1, 0) : work_address(p - 4, 2, 5);
        first[p] = send(p, p % 2 == 0 ? OP_ADD : OP_XOR, addr, 32'h0001_0001 << p);
      end
      drain("first access on every plane after a reset in full traffic");
      for (int p = 0; p < PLANES; p++) begin
        if (!check.log[first[p]].done || check.log[first[p]].status != 2'd0) begin
          fail($sformatf("first access on plane %0d after the reset was not served", p));
        end
      end
    end
    $display("  6 core resets with every plane sending, then the first access on every plane");
  endtask

  function automatic bit every_plane_sent(int cycles);
    for (int p = 0; p < PLANES; p++) begin
      if (cycle - last_request_cycle[p] > cycles) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Every counter and SCRATCH read their reset values after a core reset
  task automatic counters_after_reset();
    logic [39:0] line_e;
    logic [39:0] line_w;
    logic [39:0] line_v;
    logic [31:0] value;
    bit error_bit;
    string names [8] = '{"ID", "SCRATCH", "READ_ERRORS", "WRITE_ERRORS", "MISSES0", "MISSES1",
                         "MISSES2", "MISSES3"};

    set_memory_defaults();

    // a miss in every bank
    for (int b = 0; b < 4; b++) begin
      void'(send(b, OP_ADD, line_address(b, 33, 40, b), 32'd1));
    end
    drain("a miss in every bank");

    // a failed fill
    line_e = line_address(1, 34, 41, 0);
    read_error_lines.push_back(line_e[39:6]);
    u_memory.error_read(line_e, 2'd2, 1);
    void'(send(2, OP_ADD, line_e, 32'd1));
    drain("failed fill before the reset");
    read_error_lines.delete();

    // a failed write-back
    line_w = line_address(3, 35, 42, 0);
    line_v = line_address(3, 35, 43, 0);
    void'(send(0, OP_XOR, line_w + 40'd4, 32'h0F0F_0000));
    drain("dirty line before the reset");
    u_memory.error_write(line_w, 2'd3);
    write_error_lines.push_back(line_w[39:6]);
    void'(send(1, OP_ADD, line_v, 32'd1));
    drain("failed write-back before the reset");
    ring_write_expect(8'h01, 32'h5A5A_1234, 0, "SCRATCH");

    // every counter holds a count before the reset
    for (int address = 1; address < 8; address++) begin
      ring_access(1'b0, 8'(address), 32'd0, value, error_bit);
      $display("  %s = %08h before the core reset", names[address], value);
      if (error_bit || value == 0) begin
        fail($sformatf("%s reads %08h error %0d before the core reset, expected a count", 
                       names[address], value, error_bit));
      end
    end

    core_reset(6);
    wait_link_up();
    wait_cycles(10);
    ring_read_expect(8'h00, 32'h0A5C_0000 | 32'(NODE), "ID after the core reset");
    for (int address = 1; address < 8; address++) begin
      ring_read_expect(8'(address), 32'd0, {names[address], " after the core reset"});
    end
  endtask

  // A core reset at every point of a ring access. The node must answer the
  // request exactly once, and a second response shows as an unexpected frame.
  task automatic reset_during_ring_access();
    logic [31:0] value;
    bit error_bit;

    ring_core_reset_seen = 1;
    for (int offset = 0; offset < 36; offset++) begin
      fork
        ring_access(1'b0, 8'h00, 32'd0, value, error_bit);
        begin
          @(posedge ring_clk);
          wait_cycles(offset);
          core_reset(4);
        end
      join
      wait_link_up();
      if (error_bit || value != (32'h0A5C_0000 | 32'(NODE))) begin
        fail($sformatf("ID read with a core reset %0d cycles into it gives %08h error %0d",
                       offset, value, error_bit));
      end

      // wait out any second response
      repeat (24) @(negedge ring_clk);
    end
    ring_core_reset_seen = 0;
    $display("  ID read with a core reset at 36 points of the access");
  endtask

  // A ring write of SCRATCH with the core reset falling from 3 ns before to
  // 6 ns after R, the ring edge at which the node takes the frame, in steps of
  // 100 ps. The write must be carried out exactly once: answered with the old
  // value and then cleared by the reset, or answered with 0 and done after it.
  task automatic reset_around_ring_write();
    logic [47:0] frame;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] answer;
    logic [31:0] value;
    bit write_error;
    bit read_error;
    int offset_ps;
    int tried;
    int broken;
    int answers_before;
    int bounces_before;
    real hold_cycles;
    string outcome;

    ring_core_reset_seen = 1;
    tried = 0;
    broken = 0;
    for (int step = 0; step < 90; step++) begin
      offset_ps = -3000 + 100 * step;
      hold_cycles = 8.0 + 0.1 * (step % 10);
      old_value = 32'h0D1D_0000 | 32'(step);
      new_value = 32'h0E1E_0000 | 32'(step);
      frame = ring_frame(1'b1, 8'h01, new_value, NODE, 1'b0);

      // write the old value and wait for its answer
      ring_write_expect(8'h01, old_value, 0, "SCRATCH before the reset");

      // queue the write at a falling ring edge, for the master to drive at the next rising edge
      @(negedge ring_clk);
      answers_before = scratch_write_answers;
      bounces_before = ring_bounces;
      fork
        ring_access(1'b1, 8'h01, new_value, answer, write_error);
        begin
          @(posedge ring_clk);
          #0.5;
          if (!ring_in_valid || ring_in_flit != frame) begin
            fail($sformatf("ring: write %012h is not on ring_in one ring cycle before R", frame));
          end

          // drop rst_n at the offset from R, one ring period after this edge
          #((3500 + offset_ps) / 1000.0);
          rst_n = 1'b0;
          #(period_ns * hold_cycles);
          for (int p = 0; p < PLANES; p++) begin
            send_queue[p].delete();
          end
          check.forget_all();
          rst_n = 1'b1;
        end
      join
      wait_link_up();
      ring_access(1'b0, 8'h01, 32'd0, value, read_error);
      repeat (30) @(negedge ring_clk);

      // judge the outcome
      tried++;
      if (answer == old_value && value == 0) begin
        outcome = "done before the reset";
      end else if (answer == 0 && value == new_value) begin
        outcome = "done after the reset";
      end else begin
        outcome = "broke the rule";
        broken++;
        fail($sformatf("ring: write of SCRATCH with the core reset %0.1f ns from R answered %08h, then SCRATCH read %08h (old %08h, new %08h)",
                       offset_ps / 1000.0, answer, value, old_value, new_value));
      end
      if (write_error || read_error) begin
        fail($sformatf("ring: error bit on SCRATCH with the core reset %0.1f ns from R",
                       offset_ps / 1000.0));
      end
      if (ring_bounces != bounces_before) begin
        fail($sformatf("ring: write with the core reset %0.1f ns from R was passed on, not taken at R",
                       offset_ps / 1000.0));
      end
      if (scratch_write_answers - answers_before != 1) begin
        fail($sformatf("ring: write with the core reset %0.1f ns from R answered %0d times",
                       offset_ps / 1000.0, scratch_write_answers - answers_before));
      end
      $display("  core reset %4.1f ns from R, low %0.1f cycles: answered %08h, SCRATCH %08h, %s",
               offset_ps / 1000.0, hold_cycles, answer, value, outcome);
    end
    ring_core_reset_seen = 0;
    $display("  %0d offsets of the core reset tried", tried);
    $display("FIGURE ring_write_reset_offsets_broken %0d", broken);
  endtask

  // A core reset at every point of a dirty eviction, from its miss to the
  // write-back on AXI4, then the first access the link allows to that index
  task automatic reset_during_eviction();
    logic [39:0] line_a;
    logic [39:0] line_b;
    logic [39:0] first_line;
    int id;
    int first;

    set_memory_defaults();
    for (int offset = 0; offset < 40; offset++) begin
      line_a = line_address(offset % 4, 60, 150 + offset, 0);
      line_b = line_address(offset % 4, 60, 200 + offset, 0);
      void'(send(0, OP_XOR, line_a + 40'd8, random32()));
      void'(send(1, OP_ADD, line_a + 40'd40, 32'd3));
      drain("dirty line before the reset");

      // miss on the other line of the index, then reset the core
      id = send(2, OP_ADD, line_b + 40'd8, 32'd1);
      while (!check.log[id].issued) begin
        @(negedge clk);
      end
      wait_cycles(offset);
      core_reset(5);

      // queued now, so sent in the first cycle with a request credit
      first_line = offset % 2 == 0 ? line_a : line_b;
      first = send(3, OP_ADD, first_line + 40'd8, 32'd5);
      void'(send(4, OP_XOR, (offset % 2 == 0 ? line_b : line_a) + 40'd40, 32'h00FF_00FF));
      drain("first access after a reset during an eviction");
      if (!check.log[first].done || check.log[first].status != 2'd0) begin
        fail($sformatf("first access after a reset %0d cycles into an eviction was not served",
                       offset));
      end
    end
    $display("  core reset at 40 points of a dirty eviction, then an access to its index");
  endtask

  task automatic run_ring();
    logic [31:0] value;
    bit error_bit;
    longint answered_before;
    int misses [4];

    $display("ring: registers, pass-through frames and a ring reset alone");
    ring_read_expect(8'h00, 32'h0A5C_0000 | 32'(NODE), "ID");
    ring_read_expect(8'h01, 32'd0, "SCRATCH");
    ring_write_expect(8'h01, 32'h1234_ABCD, 0, "SCRATCH", 32'd0, 1);
    ring_read_expect(8'h01, 32'h1234_ABCD, "SCRATCH");
    ring_write_expect(8'h01, 32'h1234_ABCD, 0, "SCRATCH again", 32'h1234_ABCD, 1);
    ring_read_expect(8'h02, 32'd0, "READ_ERRORS");
    ring_read_expect(8'h03, 32'd0, "WRITE_ERRORS");
    ring_write_expect(8'h00, 32'd0, 1, "ID");
    ring_read_expect(8'h00, 32'h0A5C_0000 | 32'(NODE), "ID after the refused write");
    ring_read_error(8'h08);
    ring_read_error(8'h5A);
    ring_read_error(8'hFF);
    ring_write_expect(8'h09, 32'd1, 1, "unknown address 09");

    // miss counters, one bank at a time
    for (int b = 0; b < 4; b++) begin
      ring_write_expect(8'(4 + b), 32'd0, 0, $sformatf("MISSES%0d", b));
    end
    for (int b = 0; b < 4; b++) begin
      misses[b] = b + 1;
      for (int k = 0; k < misses[b]; k++) begin
        void'(send(k, OP_ADD, line_address(b, 10 + k, 5, 0), 32'd1));
        drain("one miss");
      end
    end
    for (int b = 0; b < 4; b++) begin
      ring_read_expect(8'(4 + b), 32'(misses[b]), $sformatf("MISSES%0d", b));
    end
    ring_write_expect(8'h05, 32'hFFFF, 0, "MISSES1", 32'(misses[1]), 1);
    ring_read_expect(8'h05, 32'd0, "MISSES1 after clear");
    ring_write_expect(8'h06, 32'd0, 0, "MISSES2", 32'(misses[2]), 1);
    ring_read_expect(8'h06, 32'd0, "MISSES2 after clear");

    // frames for other nodes mixed with register accesses
    for (int k = 0; k < 6; k++) begin
      ring_inject_others(7);
      ring_read_expect(8'h00, 32'h0A5C_0000 | 32'(NODE), "ID among other frames");
    end

    // ring reset alone, with core traffic and other nodes' frames
    for (int k = 0; k < 300; k++) begin
      void'(send(k % PLANES, random_int_op(), work_address(k % 4, k % 6, k % 16), small_operand(),
                 small_operand(), cycle + k / 2));
    end
    answered_before = answered_total;
    ring_reset_under_traffic(8);
    ring_read_expect(8'h01, 32'h1234_ABCD, "SCRATCH across the ring reset");
    $display("  %0d frames for other nodes passed unchanged", ring_passed);
    if (answered_total == answered_before) begin
      fail("the core stopped answering during the ring reset");
    end
    drain("traffic across the ring reset");

    // a request held by the node when its ring reset comes is forgotten
    ring_request = ring_frame(1'b0, 8'h00, 32'd0, NODE, 1'b0);
    ring_waiting = 1;
    ring_taken = 0;
    ring_answered = 0;
    ring_inject(ring_request, 1'b1);
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
    if (ring_answered) begin
      $display("  request held at the ring reset: answered before the reset took effect");
    end else begin
      $display("  request held at the ring reset: forgotten");
    end
    ring_waiting = 0;

    // this request is on ring_in in the first cycle after the reset ends
    ring_access(1'b0, 8'h01, 32'd0, value, error_bit);
    if (value != 32'h1234_ABCD || error_bit) begin
      fail($sformatf("first ring access after a ring reset reads %08h, expected 1234abcd", value));
    end else begin
      $display("  first ring access after the ring reset: SCRATCH = %08h", value);
    end
    repeat (40) @(negedge ring_clk);
    $display("  ring response within %0d ring cycles of the request", ring_latency_max);
    read_back("ring");
  endtask

  // Ring reset alone while frames for other nodes and one for this node pass
  task automatic ring_reset_under_traffic(int cycles);
    ring_bounced = 0;
    ring_waiting = 0;
    @(negedge ring_clk);
    #0.9;
    ring_rst_n = 1'b0;
    ring_inject_others(4);
    repeat (4) @(negedge ring_clk);
    ring_inject_others(2);
    ring_inject(ring_frame(1'b0, 8'h01, 32'd0, NODE, 1'b0), 1'b1);
    ring_inject_others(cycles);
    repeat (cycles) @(negedge ring_clk);
    #1.7;
    ring_rst_n = 1'b1;
    while (ring_queue.size() > 0) begin
      @(negedge ring_clk);
    end
    repeat (3) @(negedge ring_clk);
    if (!ring_bounced) begin
      fail("ring: a request for this node during its ring reset was not passed on");
    end
  endtask

  task automatic run_random();
    logic [39:0] words [24];
    int count;

    $display("random: mixed traffic on a small working set");
    set_memory_stress();
    u_memory.delay_spread = 30;
    u_memory.ready_percent = 70;
    count = 0;
    for (int l = 0; l < 8; l++) begin
      int bank;
      int index;
      bank = l % 3;
      index = l < 4 ? 7 : 8 + l;
      for (int w = 0; w < 3; w++) begin
        words[count] = line_address(bank, index, l, 5 * w);
        count++;
      end
    end
    for (int k = 0; k < 2500; k++) begin
      logic [3:0] opcode;
      logic [31:0] operand;
      int pick;
      pick = random_below(16);
      if (pick < 10) begin
        opcode = random_int_op();
        operand = small_operand();
      end else if (pick < 12) begin
        opcode = OP_XCHG;
        operand = corner_operand(random_below(2) == 1);
      end else if (pick < 14) begin
        opcode = OP_FADD;
        operand = corner_operand(0);
      end else if (pick < 15) begin
        opcode = OP_BFADD;
        operand = corner_operand(1);
      end else begin
        opcode = 4'(12 + random_below(4));
        operand = random32();
      end
      void'(send(random_below(PLANES), opcode, words[random_below(24)], operand, small_operand(),
                 cycle + k + random_below(3) - k / 4));
      if (k % 700 == 699) begin
        drain("random block");
      end
    end
    drain("random traffic");
    set_memory_defaults();

    wide_fp_additions();
    read_back("random");
  endtask

  // Random float whose exponent lies within 12 of the given one
  function automatic logic [31:0] float_near(int exponent, bit bf16);
    int near;
    near = exponent + random_below(25) - 12;
    near = near < 0 ? 0 : (near > 254 ? 254 : near);
    if (bf16) begin
      return {16'd0, 1'(random32()), 8'(near), 7'(random32())};
    end
    return {1'(random32()), 8'(near), 23'(random32())};
  endfunction

  // FP32 and BF16 additions over the whole exponent range. An exchange sets
  // each word and the next exchange reads back the sum.
  task automatic wide_fp_additions();
    logic [39:0] addr;
    logic [31:0] start;
    logic [31:0] operand;
    logic [15:0] halves [4];
    int exponent;
    bit bf16;

    for (int step = 0; step < 160; step++) begin
      for (int w = 0; w < 16; w++) begin
        addr = line_address(w % 4, 24 + w / 4, 9, (3 * w) % 16);
        bf16 = (step + w) % 2 == 1;
        if (bf16) begin
          for (int h = 0; h < 2; h++) begin
            exponent = random_below(255);
            halves[2 * h] = float_near(exponent, 1);
            halves[2 * h + 1] = float_near(exponent, 1);
          end
          start = {halves[0], halves[2]};
          operand = {halves[1], halves[3]};
        end else begin
          exponent = random_below(255);
          start = float_near(exponent, 0);
          operand = float_near(exponent, 0);
        end

        // an exact cancellation now and then
        if (random_below(16) == 0) begin
          operand = start ^ 32'h8000_8000;
          if (!bf16) begin
            operand = start ^ 32'h8000_0000;
          end
        end
        void'(send(w % PLANES, OP_XCHG, addr, start, 0, cycle + 2 * step));
        void'(send(w % PLANES, bf16 ? OP_BFADD : OP_FADD, addr, operand, 0, cycle + 2 * step));
      end
      if (step % 40 == 39) begin
        drain("additions over the whole exponent range");
      end
    end
  endtask

  // Hot spot on one index

  localparam int HOT_BANK = 2;
  localparam int HOT_INDEX = 37;
  localparam int HOT_LINES = 4;

  // The base revision gives 147 refills with atomics waiting per 1,000
  // atomics on the traffic drawn without a seed, and the ECO revision must
  // give fewer. Another seed draws other traffic, which has no such figure.
  localparam int BASE_REFILLS_WAITING_PER_KATOMIC = 147;

  typedef struct {
    int line;
    int word;
    logic [3:0] opcode;
    logic [31:0] operand;
    logic [31:0] compare;
  } hot_request_t;

  hot_request_t hot_traffic [PLANES][$];

  // AXI4 bursts of one phase, counted at the port
  bit burst_watch = 0;
  int watched_reads = 0;
  int watched_writes = 0;
  int lines_read_again = 0;
  int refills_waiting = 0;
  longint last_read_cycle [logic [33:0]];
  int line_requests [logic [33:0]][$];

  // A read of a line is a refill with atomics waiting when an atomic for that
  // line that was sent before the previous read of it is still unanswered.
  // The fill of that previous read came and went without serving it.
  always @(posedge clk) begin
    if (burst_watch && rst_n && axi_awvalid && axi_awready) begin
      watched_writes++;
    end
    if (burst_watch && rst_n && axi_arvalid && axi_arready) begin
      logic [33:0] line;
      line = axi_araddr[39:6];
      watched_reads++;
      if (last_read_cycle.exists(line)) begin
        lines_read_again++;
        if (waiting_since(line, last_read_cycle[line])) begin
          refills_waiting++;
        end
      end
      last_read_cycle[line] = cycle;
    end
  end

  // Drop the answered requests of a line, then look for one sent before the cycle given
  function automatic bit waiting_since(logic [33:0] line, longint since);
    int kept [$];
    bit waiting;
    waiting = 0;
    if (!line_requests.exists(line)) begin
      return 0;
    end
    foreach (line_requests[line][i]) begin
      int id;
      id = line_requests[line][i];
      if (!check.log[id].done) begin
        kept.push_back(id);
        if (check.log[id].issued && check.log[id].sent < since) begin
          waiting = 1;
        end
      end
    end
    line_requests[line] = kept;
    return waiting;
  endfunction

  // Place the lines on the hot index, or each on an index of its own
  function automatic logic [39:0] hot_address(int line, int word, bit spread);
    return line_address(HOT_BANK, spread ? HOT_INDEX + line : HOT_INDEX, 500 + line, word);
  endfunction

  // Draw the traffic once, so that every revision gets the same atomics on each plane
  function automatic void make_hot_traffic(int per_plane);
    hot_request_t r;
    for (int p = 0; p < PLANES; p++) begin
      hot_traffic[p].delete();
      for (int k = 0; k < per_plane; k++) begin
        r.line = random_below(HOT_LINES);
        r.word = random_below(16);
        r.compare = small_operand();
        if (r.word >= 14) begin
          r.opcode = random_below(3) == 0 ? OP_BFADD : OP_FADD;
          r.operand = random_float(120, 127);
        end else if (random_below(10) < 7) begin
          r.opcode = OP_ADD;
          r.operand = random32() | 32'd1;
        end else begin
          r.opcode = random_int_op();
          r.operand = small_operand();
        end
        hot_traffic[p].push_back(r);
      end
    end
  endfunction

  // Every plane keeps two atomics queued for the whole phase. A phase fails
  // when no answer comes for 2,000 cycles or the drain times out.
  task automatic hotspot_phase(string label, bit spread, int cycles, output int atomics,
                               output int rate);
    int next [PLANES];
    longint start;
    longint window_start;
    longint window_answers;
    longint first_answers;
    longint last_answers;
    longint last_answer_cycle;

    last_read_cycle.delete();
    line_requests.delete();
    watched_reads = 0;
    watched_writes = 0;
    lines_read_again = 0;
    refills_waiting = 0;
    next = '{default: 0};
    first_answers = answers_so_far();
    last_answers = first_answers;
    window_answers = first_answers;
    start = cycle;
    last_answer_cycle = cycle;
    window_start = start + 500;
    burst_watch = 1;

    // send from every plane
    while (cycle < start + cycles) begin
      @(negedge clk);
      if (cycle == window_start) begin
        window_answers = answers_so_far();
      end
      if (answers_so_far() != last_answers) begin
        last_answers = answers_so_far();
        last_answer_cycle = cycle;
      end else if (outstanding > 0 && cycle - last_answer_cycle > 2000) begin
        fail($sformatf("%s: no answer for 2000 cycles, %0d requests outstanding", label,
                       outstanding));
        u_memory.report_state();
        report_outstanding();
        break;
      end
      for (int p = 0; p < PLANES; p++) begin
        while (send_queue[p].size() < 2) begin
          hot_request_t r;
          logic [39:0] addr;
          int id;
          r = hot_traffic[p][next[p] % hot_traffic[p].size()];
          next[p]++;
          addr = hot_address(r.line, r.word, spread);
          id = send(p, r.opcode, addr, r.operand, r.compare);
          line_requests[addr[39:6]].push_back(id);
        end
      end
    end
    rate = 0;
    if (cycle > window_start) begin
      rate = int'((answers_so_far() - window_answers) * 1000 / (cycle - window_start));
    end
    for (int p = 0; p < PLANES; p++) begin
      send_queue[p].delete();
    end

    // settle the serial order, still counting bursts
    drain(label, 20000);
    burst_watch = 0;
    atomics = int'(answers_so_far() - first_answers);
    $display("  %s: %0d atomics, %0d read and %0d write bursts, %0d reads of a line read before",
             label, atomics, watched_reads, watched_writes, lines_read_again);
    $display("  %s: %0d of those reads with an atomic waiting since the previous read", label,
             refills_waiting);
  endtask

  // Requests to a victim line

  localparam int STREAM_BANK = 1;
  localparam int STREAM_LENGTH = 16;

  logic [33:0] stream_victim;
  bit stream_watch = 0;
  longint stream_victim_read = -1;

  // note the first read of the victim line
  always @(posedge clk) begin
    if (stream_watch && rst_n && axi_arvalid && axi_arready && stream_victim_read < 0 &&
        axi_araddr[39:6] == stream_victim) begin
      stream_victim_read = cycle;
    end
  end

  // Line V of one index is present, and one plane sends a miss to line M of
  // that index with a stream of requests to V right behind it. A request of
  // the stream hits when it is answered before V is read again. Unknown
  // opcodes keep a clean V clean.
  task automatic victim_stream(bit dirty, int index, output int hits);
    logic [39:0] victim;
    logic [39:0] missed;
    int stream [$];
    string label;

    victim = line_address(STREAM_BANK, index, 700, 0);
    missed = line_address(STREAM_BANK, index, 701, 0);
    label = dirty ? "dirty victim" : "clean victim";

    // install V
    void'(send(0, dirty ? OP_ADD : 4'd12, victim + 40'd4, 32'd1));
    drain({label, " installed"});

    // send the miss and the stream
    stream_victim = victim[39:6];
    stream_victim_read = -1;
    stream_watch = 1;
    void'(send(0, 4'd13, missed + 40'd8, random32(), 32'd0, cycle + 1));
    for (int k = 0; k < STREAM_LENGTH; k++) begin
      stream.push_back(send(0, 4'd14, victim + 40'(4 * k), random32(), 32'd0, cycle + 1));
    end
    drain({label, " stream"});
    stream_watch = 0;

    // count the hits
    hits = 0;
    foreach (stream[i]) begin
      if (stream_victim_read < 0 || check.log[stream[i]].answered < stream_victim_read) begin
        hits++;
      end
    end
    if (stream_victim_read < 0) begin
      $display("  %s: %0d of %0d requests to it hit, the victim not read again", label, hits,
               STREAM_LENGTH);
    end else begin
      $display("  %s: %0d of %0d requests to it hit, the victim read again at cycle %0d", label,
               hits, STREAM_LENGTH, stream_victim_read);
    end
  endtask

  // A clean victim is never held, so its stream shows when the base revision
  // issues the eviction. The ECO revision lets at most three more requests to
  // a dirty victim in, and the base revision none.
  task automatic victim_streams();
    int clean_hits;
    int dirty_hits;
    int allowed;

    u_memory.fill_delay = 30;
    victim_stream(0, 20, clean_hits);
    victim_stream(1, 21, dirty_hits);
    allowed = revision == "eco" ? 3 : 0;
    if (dirty_hits < clean_hits || dirty_hits > clean_hits + allowed) begin
      fail($sformatf("victim stream: %0d hits on a dirty victim and %0d on a clean one, %0d more allowed",
                     dirty_hits, clean_hits, allowed));
    end else begin
      $display("  victim stream: %0d more hits on a dirty victim than on a clean one, %0d allowed",
               dirty_hits - clean_hits, allowed);
    end
  endtask

  task automatic run_hotspot();
    int atomics;
    int rate;

    $display("hotspot: %0d lines of index %0d in bank %0d from every plane, then spread", HOT_LINES,
             HOT_INDEX, HOT_BANK);
    u_memory.fill_delay = 30;
    u_memory.write_delay = 20;
    make_hot_traffic(1000);

    // all lines on one index
    hotspot_phase("hot spot", 0, 4000, atomics, rate);
    if (atomics == 0) begin
      fail("hot spot: no atomic answered");
    end else begin
      $display("FIGURE hotspot_ops_per_kcycle %0d", rate);
      $display("FIGURE hotspot_fills_per_katomic %0d", watched_reads * 1000 / atomics);
      $display("FIGURE hotspot_writebacks_per_katomic %0d", watched_writes * 1000 / atomics);
      $display("FIGURE hotspot_refills_waiting %0d", refills_waiting);
      $display("FIGURE hotspot_refills_waiting_per_katomic %0d",
               refills_waiting * 1000 / atomics);
      if (revision == "eco" && seeded) begin
        $display("  hot spot: refills not judged, the base figure is for the draw without a seed");
      end else if (revision == "eco" &&
                   refills_waiting * 1000 / atomics >= BASE_REFILLS_WAITING_PER_KATOMIC) begin
        fail($sformatf("hot spot: %0d refills with atomics waiting per 1000 atomics, base %0d",
                       refills_waiting * 1000 / atomics, BASE_REFILLS_WAITING_PER_KATOMIC));
      end else if (revision == "eco") begin
        $display("  hot spot: fewer refills with atomics waiting than the base revision's %0d",
                 BASE_REFILLS_WAITING_PER_KATOMIC);
      end
    end

    // the same lines spread over indices, where no line is evicted
    hotspot_phase("spread", 1, 1500, atomics, rate);
    $display("FIGURE hotspot_spread_ops_per_kcycle %0d", rate);
    if (lines_read_again > 0) begin
      fail($sformatf("spread: %0d lines read again, none of them has another line on its index",
                     lines_read_again));
    end

    victim_streams();
    set_memory_defaults();
    read_back("hotspot");
  endtask

  // Case files

  // Drop the 0x of hexadecimal numbers, which %h does not take
  function automatic string without_hex_prefix(string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "0" && i + 1 < text.len() && (text[i+1] == "x" || text[i+1] == "X") &&
          (i == 0 || text[i-1] == " " || text[i-1] == "\t")) begin
        i++;
        continue;
      end
      result = {result, text.substr(i, i)};
    end
    return result;
  endfunction

  task automatic run_case(string path, output bit passed);
    int file;
    int fields;
    int line_number;
    int errors_before;
    string line;
    string command;
    string text;
    logic [39:0] addr;
    logic [31:0] operand;
    logic [31:0] compare;
    int number;
    int plane;
    int code;

    errors_before = all_errors();
    passed = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s not found", path));
      return;
    end

    // every case starts from a core reset and fresh memory
    core_reset(5);
    wait_link_up();
    wait_cycles(12);
    check.forget_all();
    u_memory.clear_memory();
    set_memory_defaults();
    read_error_lines.delete();
    for (int p = 0; p < PLANES; p++) begin
      withhold[p] = 0;
    end

    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "#") begin
          line = line.substr(0, i - 1);
          break;
        end
      end
      line = without_hex_prefix(line);
      command = "";
      fields = $sscanf(line, "%s", command);
      if (fields < 1 || command == "") begin
        continue;
      end
      case (command)
        "fill_delay": begin
          void'($sscanf(line, "%s %d", command, number));
          u_memory.fill_delay = number;
        end
        "write_delay": begin
          void'($sscanf(line, "%s %d", command, number));
          u_memory.write_delay = number;
        end
        "error_read": begin
          void'($sscanf(line, "%s %h", command, addr));
          u_memory.error_read(addr, 2'd2, 3);
          read_error_lines.push_back(addr[39:6]);
        end
        "error_write": begin
          void'($sscanf(line, "%s %h", command, addr));
          u_memory.error_write(addr, 2'd2);
          write_error_lines.push_back(addr[39:6]);
        end
        "req": begin
          compare = 0;
          fields = $sscanf(line, "%s %d %s %h %h %h", command, plane, text, addr, operand,
                           compare);
          if (fields != 6) begin
            compare = 0;
            fields = $sscanf(line, "%s %d %s %h %h", command, plane, text, addr, operand);
          end
          code = op_code(text);
          if (fields < 5 || code < 0 || plane < 0 || plane >= PLANES) begin
            fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
          end else begin
            void'(send(plane, 4'(code), addr, operand, compare, cycle));
          end
        end
        "gap": begin
          void'($sscanf(line, "%s %d", command, number));
          wait_cycles(number);
        end
        "drain": begin
          drain($sformatf("line %0d", line_number));
          read_error_lines.delete();
        end
        "core_reset": begin
          void'($sscanf(line, "%s %d", command, number));
          core_reset(number);
          wait_link_up();
        end
        "ring_reset": begin
          logic [31:0] scratch;
          bit error_bit;
          void'($sscanf(line, "%s %d", command, number));
          scratch = random32();
          ring_write_expect(8'h01, scratch, 0, "SCRATCH");
          ring_reset_under_traffic(number);
          ring_read_expect(8'h01, scratch, "SCRATCH after the ring reset");
        end
        "hold_credits": begin
          void'($sscanf(line, "%s %d", command, plane));
          withhold[plane % PLANES] = 1;
        end
        "grant_credits": begin
          void'($sscanf(line, "%s %d", command, plane));
          withhold[plane % PLANES] = 0;
        end
        "interleave": begin
          void'($sscanf(line, "%s %d", command, number));
          u_memory.interleave = number != 0;
        end
        "delay_spread": begin
          void'($sscanf(line, "%s %d", command, number));
          u_memory.delay_spread = number;
        end
        "ready_percent": begin
          void'($sscanf(line, "%s %d", command, number));
          u_memory.ready_percent = number;
        end
        default: begin
          fail($sformatf("%s line %0d: unknown command '%s'", path, line_number, command));
        end
      endcase
    end
    $fclose(file);
    drain("end of case");
    read_error_lines.delete();
    read_back("case");
    passed = all_errors() == errors_before;
  endtask

  function automatic void print_title(string path);
    int file;
    string line;
    file = $fopen(path, "r");
    if (file != 0) begin
      void'($fgets(line, file));
      $write("  %s", line);
      $fclose(file);
    end
  endfunction

  task automatic run_cases();
    int list;
    string line;
    string name;
    bit passed;
    int total;
    int failed;

    $display("cases: every file named in tests/cases/cases.list");
    list = $fopen("tests/cases/cases.list", "r");
    if (list == 0) begin
      fail("tests/cases/cases.list not found");
      return;
    end
    total = 0;
    failed = 0;
    while (!$feof(list)) begin
      line = "";
      void'($fgets(line, list));
      name = "";
      if ($sscanf(line, "%s", name) < 1 || name == "" || name[0] == "#") begin
        continue;
      end
      $display("case %s", name);
      print_title({"tests/cases/", name, ".case"});
      run_case({"tests/cases/", name, ".case"}, passed);
      $display("CASE %s %s", name, passed ? "PASS" : "FAIL");
      total++;
      failed += passed ? 0 : 1;
    end
    $fclose(list);
    $display("  %0d cases, %0d failed", total, failed);
    if (total == 0) begin
      fail("no case ran");
    end
  endtask

  // Main sequence

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("revision=%s", revision));
    if ($value$plusargs("seed=%d", seed)) begin
      seeded = 1;
      random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
      u_memory.seed = u_memory.seed ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    end
    $display("run %s, %s revision, clock period %0.3f ns", test_name, revision, period_ns);
    if (revision != "base" && revision != "eco") begin
      fail($sformatf("unknown revision %s, expected base or eco", revision));
    end
    power_on();

    case (test_name)
      "workload": run_workload();
      "same_address": run_same_address();
      "latency": run_latency();
      "misses": run_misses();
      "replay_full": run_replay_full();
      "axi": run_axi();
      "credits": run_credits();
      "core_reset": run_core_reset();
      "ring": run_ring();
      "random": run_random();
      "hotspot": run_hotspot();
      "cases": run_cases();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    wait_cycles(20);
    errors += check.errors + u_memory.errors;
    $display("run %s: %0d cycles, %0d requests, %0d errors, longest chain on one word %0d",
             test_name, cycle, check.log.size(), errors, check.longest_chain);
    $display("  %0d answers kept their plane's order on a word", check.plane_pairs);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
