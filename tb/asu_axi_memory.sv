// HBM memory model, AXI4 slave

module asu_axi_memory
  import asu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [1:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [1:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [1:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  typedef struct {
    logic [33:0] line;
    logic [1:0] id;
    longint due;
    int beat;
    logic [1:0] resp [2];
  } read_t;

  typedef struct {
    logic [33:0] line;
    logic [1:0] id;
    longint due;
    logic [1:0] resp;
  } write_t;

  typedef struct {
    logic [33:0] line;
    logic [1:0] id;
  } address_t;

  // settings, written by the test
  int fill_delay = 12;
  int write_delay = 8;
  int delay_spread = 0;
  int ready_percent = 100;
  int read_ready_percent = -1;
  int write_ready_percent = -1;
  int aw_ready_percent = -1;
  int w_ready_percent = -1;
  int gap_percent = 0;
  bit interleave = 0;
  logic [63:0] seed = 64'h5DEE_CE66_D1CE_4E5B;

  // results
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int read_errors_sent = 0;
  int write_errors_sent = 0;
  int max_reads_outstanding = 0;

  logic [511:0] lines [logic [33:0]];
  logic [1:0] armed_read_error [logic [33:0]];
  int armed_read_beats [logic [33:0]];
  logic [1:0] armed_write_error [logic [33:0]];
  int writes_open [logic [33:0]];

  // write-back rules: a line is written back only after a clean fill and an
  // atomic with a known opcode since that fill
  bit installed [logic [33:0]];
  bit may_be_dirty [logic [33:0]];
  int known_atomics_open [logic [33:0]];

  read_t read_queue [4][$];
  write_t response_queue [4][$];
  address_t write_addresses [$];
  logic [255:0] write_beats [$];
  int write_beat_count = 0;
  int reads_open = 0;
  longint cycle = 0;
  bit holding_r = 0;
  bit holding_b = 0;
  int current_r_id = 0;
  int current_b_id = 0;

  logic previous_awvalid, previous_awready, previous_arvalid, previous_arready;
  logic previous_wvalid, previous_wready;
  logic [41:0] previous_aw, previous_ar;
  logic [255:0] previous_wdata;

  function automatic int unsigned random32();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 7);
    seed = seed ^ (seed << 17);
    return seed[31:0];
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR axi cycle %0d: %s", cycle, message);
    end
  endfunction

  // Memory access for the test
  function automatic logic [511:0] line_value(logic [33:0] line);
    logic [511:0] value;
    if (lines.exists(line)) begin
      return lines[line];
    end
    for (int w = 0; w < 16; w++) begin
      value[32*w +: 32] = initial_word({line, 4'(w)});
    end
    return value;
  endfunction

  function automatic logic [31:0] read_word(logic [39:0] addr);
    logic [511:0] value;
    value = line_value(addr[39:6]);
    return value[32*addr[5:2] +: 32];
  endfunction

  function automatic void write_word(logic [39:0] addr, logic [31:0] data);
    logic [511:0] value;
    value = line_value(addr[39:6]);
    value[32*addr[5:2] +: 32] = data;
    lines[addr[39:6]] = value;
  endfunction

  function automatic void clear_memory();
    lines.delete();
    armed_read_error.delete();
    armed_read_beats.delete();
    armed_write_error.delete();
  endfunction

  // Error on the next read of a line: beats is a mask of the beats that carry it
  function automatic void error_read(logic [39:0] addr, logic [1:0] resp, int beats);
    armed_read_error[addr[39:6]] = resp;
    armed_read_beats[addr[39:6]] = beats;
  endfunction

  function automatic void error_write(logic [39:0] addr, logic [1:0] resp);
    armed_write_error[addr[39:6]] = resp;
  endfunction

  function automatic bit read_error_armed(logic [39:0] addr);
    return armed_read_error.exists(addr[39:6]);
  endfunction

  // Known-opcode atomics in flight, kept by the bench from the plane ports
  function automatic void known_atomic_sent(logic [33:0] line);
    if (known_atomics_open.exists(line)) begin
      known_atomics_open[line]++;
    end else begin
      known_atomics_open[line] = 1;
    end
    may_be_dirty[line] = 1;
  endfunction

  function automatic void known_atomic_done(logic [33:0] line);
    if (known_atomics_open.exists(line)) begin
      known_atomics_open[line]--;
      if (known_atomics_open[line] <= 0) begin
        known_atomics_open.delete(line);
      end
    end
  endfunction

  function automatic bit idle();
    int pending;
    pending = reads_open + write_addresses.size() + write_beats.size();
    for (int i = 0; i < 4; i++) begin
      pending += response_queue[i].size();
    end
    return pending == 0 && !axi_rvalid && !axi_bvalid;
  endfunction

  function automatic void report_state();
    $display("    memory: %0d reads open, %0d write addresses and %0d write beats waiting, rvalid %0d bvalid %0d",
             reads_open, write_addresses.size(), write_beats.size(), axi_rvalid, axi_bvalid);
    for (int i = 0; i < 4; i++) begin
      if (read_queue[i].size() > 0 || response_queue[i].size() > 0) begin
        $display("    memory ID %0d: %0d reads, %0d write responses", i, read_queue[i].size(),
                 response_queue[i].size());
      end
    end
  endfunction

  // A channel setting below zero follows ready_percent, and the AW and W
  // settings follow write_ready_percent
  function automatic int read_ready();
    return read_ready_percent < 0 ? ready_percent : read_ready_percent;
  endfunction

  function automatic int write_ready();
    return write_ready_percent < 0 ? ready_percent : write_ready_percent;
  endfunction

  function automatic int aw_ready();
    return aw_ready_percent < 0 ? write_ready() : aw_ready_percent;
  endfunction

  function automatic int w_ready();
    return w_ready_percent < 0 ? write_ready() : w_ready_percent;
  endfunction

  function automatic int random_delay(int base);
    if (delay_spread > 0) begin
      return base + int'(random32() % (delay_spread + 1));
    end
    return base;
  endfunction

  // Check the transfer attributes that the port fixes
  function automatic void check_burst(string channel, logic [1:0] id, logic [39:0] addr,
                                      logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    if (len != 8'd1 || size != 3'd5 || burst != 2'd1) begin
      fail($sformatf("%s burst len %0d size %0d burst %0d, expected 1, 5, 1 (INCR)", channel,
                     len, size, burst));
    end
    if (addr[5:0] != 6'd0) begin
      fail($sformatf("%s address %010h is not line aligned", channel, addr));
    end
    if (id != bank_of_line(addr[39:6])) begin
      fail($sformatf("%s ID %0d for line %010h of bank %0d", channel, id, addr,
                     bank_of_line(addr[39:6])));
    end
  endfunction

  function automatic void reset_state();
    for (int i = 0; i < 4; i++) begin
      read_queue[i].delete();
      response_queue[i].delete();
    end
    write_addresses.delete();
    write_beats.delete();
    writes_open.delete();
    write_beat_count = 0;
    reads_open = 0;
    holding_r = 0;
    holding_b = 0;

    // every line is invalid after a core reset
    installed.delete();
    may_be_dirty.delete();
  endfunction

  // Complete the writes whose address and both beats have arrived
  function automatic void complete_writes();
    write_t response;
    logic [511:0] data;
    while (write_addresses.size() > 0 && write_beats.size() >= 2) begin
      response.line = write_addresses[0].line;
      response.id = write_addresses[0].id;
      response.due = cycle + random_delay(write_delay);
      response.resp = 2'd0;
      data = {write_beats[1], write_beats[0]};
      void'(write_addresses.pop_front());
      void'(write_beats.pop_front());
      void'(write_beats.pop_front());
      if (armed_write_error.exists(response.line)) begin
        response.resp = armed_write_error[response.line];
        armed_write_error.delete(response.line);
        write_errors_sent++;
      end else begin
        lines[response.line] = data;
      end
      writes++;
      response_queue[response.id].push_back(response);
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_state();
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bid <= '0;
      axi_bresp <= '0;
      axi_rvalid <= 1'b0;
      axi_rid <= '0;
      axi_rdata <= '0;
      axi_rresp <= '0;
      axi_rlast <= 1'b0;

      // A valid may drop without a handshake while rst_n is low, because the
      // master is reset too, so the stability checks start again after the reset.
      previous_awvalid <= 1'b0;
      previous_arvalid <= 1'b0;
      previous_wvalid <= 1'b0;
    end else begin
      cycle++;

      // master stability rules
      if (previous_awvalid && !previous_awready &&
          (!axi_awvalid || previous_aw != {axi_awid, axi_awaddr})) begin
        fail("AW changed or dropped before awready");
      end
      if (previous_arvalid && !previous_arready &&
          (!axi_arvalid || previous_ar != {axi_arid, axi_araddr})) begin
        fail("AR changed or dropped before arready");
      end
      if (previous_wvalid && !previous_wready && (!axi_wvalid || previous_wdata != axi_wdata)) begin
        fail("W changed or dropped before wready");
      end
      previous_awvalid <= axi_awvalid;
      previous_awready <= axi_awready;
      previous_aw <= {axi_awid, axi_awaddr};
      previous_arvalid <= axi_arvalid;
      previous_arready <= axi_arready;
      previous_ar <= {axi_arid, axi_araddr};
      previous_wvalid <= axi_wvalid;
      previous_wready <= axi_wready;
      previous_wdata <= axi_wdata;

      // write address
      if (axi_awvalid && axi_awready) begin
        address_t a;
        check_burst("AW", axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        a.line = axi_awaddr[39:6];
        a.id = axi_awid;
        write_addresses.push_back(a);

        // check the line was filled and then dirtied
        if (!installed.exists(a.line)) begin
          fail($sformatf({"write-back of line %010h, which no error-free fill has installed ",
                          "since the last reset or write-back"}, {a.line, 6'd0}));
        end else if (!may_be_dirty.exists(a.line)) begin
          fail($sformatf("write-back of clean line %010h: no known-opcode atomic since its fill",
                         {a.line, 6'd0}));
        end
        installed.delete(a.line);
        may_be_dirty.delete(a.line);
        if (writes_open.exists(a.line)) begin
          writes_open[a.line]++;
        end else begin
          writes_open[a.line] = 1;
        end
      end

      // write data
      if (axi_wvalid && axi_wready) begin
        if (axi_wstrb != '1) begin
          fail($sformatf("wstrb %08h is not all ones", axi_wstrb));
        end
        if (axi_wlast != write_beat_count[0]) begin
          fail($sformatf("wlast %0d on beat %0d of a two-beat burst", axi_wlast,
                         write_beat_count[0]));
        end
        write_beat_count++;
        write_beats.push_back(axi_wdata);
      end
      complete_writes();

      // write response handshake
      if (axi_bvalid && axi_bready) begin
        write_t done;
        done = response_queue[current_b_id].pop_front();
        writes_open[done.line]--;
        if (writes_open[done.line] == 0) begin
          writes_open.delete(done.line);
        end
        holding_b = 0;
      end

      // read address, with the write-before-read rule of one line
      if (axi_arvalid && axi_arready) begin
        read_t r;
        check_burst("AR", axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        r.line = axi_araddr[39:6];
        r.id = axi_arid;
        r.due = cycle + random_delay(fill_delay);
        r.beat = 0;
        r.resp[0] = 2'd0;
        r.resp[1] = 2'd0;
        if (writes_open.exists(r.line)) begin
          fail($sformatf("read of line %010h issued while its write has no response",
                         {r.line, 6'd0}));
        end
        if (armed_read_error.exists(r.line)) begin
          if (armed_read_beats[r.line] & 1) r.resp[0] = armed_read_error[r.line];
          if (armed_read_beats[r.line] & 2) r.resp[1] = armed_read_error[r.line];
          armed_read_error.delete(r.line);
          armed_read_beats.delete(r.line);
          read_errors_sent++;
        end
        // only atomics in flight now or sent later can dirty the new line
        if (known_atomics_open.exists(r.line)) begin
          may_be_dirty[r.line] = 1;
        end else begin
          may_be_dirty.delete(r.line);
        end
        installed.delete(r.line);

        reads++;
        reads_open++;
        if (reads_open > max_reads_outstanding) begin
          max_reads_outstanding = reads_open;
        end
        read_queue[r.id].push_back(r);
      end

      // read data handshake
      if (axi_rvalid && axi_rready) begin
        read_queue[current_r_id][0].beat++;
        if (read_queue[current_r_id][0].beat == 2) begin
          read_t done;
          done = read_queue[current_r_id].pop_front();
          if (done.resp[0] == 2'd0 && done.resp[1] == 2'd0) begin
            installed[done.line] = 1;
          end
          reads_open--;
        end
        holding_r = 0;
      end

      // next read beat: one ID at a time, or any due ID per beat when interleaving
      if (!holding_r) begin
        int choices[$];
        int pick;
        choices.delete();
        pick = -1;
        if (!interleave && axi_rvalid && !axi_rlast && read_queue[current_r_id].size() > 0) begin
          pick = current_r_id;
        end else begin
          for (int i = 0; i < 4; i++) begin
            if (read_queue[i].size() > 0 && read_queue[i][0].due <= cycle) begin
              choices.push_back(i);
            end
          end
          if (choices.size() > 0) begin
            pick = choices[random32() % choices.size()];
          end
        end
        if (pick >= 0 && chance(gap_percent)) begin
          pick = -1;
        end
        if (pick >= 0) begin
          read_t r;
          logic [511:0] data;
          r = read_queue[pick][0];
          data = line_value(r.line);
          current_r_id = pick;
          holding_r = 1;
          axi_rvalid <= 1'b1;
          axi_rid <= 2'(pick);
          // Send an errored beat inverted, so that installing it shows.
          if (r.resp[r.beat] != 2'd0) begin
            axi_rdata <= ~data[256*r.beat +: 256];
          end else begin
            axi_rdata <= data[256*r.beat +: 256];
          end
          axi_rresp <= r.resp[r.beat];
          axi_rlast <= r.beat == 1;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast <= 1'b0;
        end
      end

      // next write response
      if (!holding_b) begin
        int choices[$];
        choices.delete();
        for (int i = 0; i < 4; i++) begin
          if (response_queue[i].size() > 0 && response_queue[i][0].due <= cycle) begin
            choices.push_back(i);
          end
        end
        if (choices.size() > 0 && !chance(gap_percent)) begin
          current_b_id = choices[random32() % choices.size()];
          holding_b = 1;
          axi_bvalid <= 1'b1;
          axi_bid <= 2'(current_b_id);
          axi_bresp <= response_queue[current_b_id][0].resp;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end

      // ready outputs
      axi_awready <= chance(aw_ready());
      axi_wready <= chance(w_ready());
      axi_arready <= chance(read_ready());
    end
  end

endmodule
