// Self-checking testbench of one tlt_bank, written from the bank partition's port contract.
module tlt_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int RESPONSE_EDGES = 2;        // pass registered at edge 3, output register loads at edge 5
  localparam int START_RESET_EDGES = 6;
  localparam int TRANSPOSE_ACCESSES = 256;  // 16 blocks of 8 reads and 8 writes, one SRAM access a cycle
  localparam int SWITCH_LIMIT = 258;
  localparam int FLUSH_LIMIT = 16;
  localparam int SETTLE_LIMIT = 64;
  localparam int REPORT_LIMIT = 24;

  // CLOCK AND RESET
  // gpu_rst_n is low from the start, so the bank's own reset register is cleared by the first edge.
  logic gpu_clk = 1'b0;
  logic gpu_rst_n = 1'b0;
  real  period_ns = 0.909;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) gpu_clk = ~gpu_clk;
  end

  // PORTS
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         cmp_valid = 1'b0;
  logic         cmp_write = 1'b0;
  logic         cmp_rmw = 1'b0;
  logic [7:0]   cmp_row = '0;
  logic [15:0]  cmp_lanes = '0;
  logic [47:0]  cmp_word = '0;
  logic [511:0] cmp_wdata = '0;
  logic [63:0]  cmp_be = '0;
  logic         rnd_valid = 1'b0;
  logic [7:0]   rnd_row = '0;
  logic [255:0] rnd_wdata = '0;
  logic [31:0]  rnd_be = '0;
  logic         rnd_afull;
  logic         rnd_pending;
  logic         ret_valid;
  logic [4:0]   ret_region;
  logic         sw_flush = 1'b0;
  logic         sw_start = 1'b0;
  logic         sw_slot = 1'b0;
  logic         sw_idle;
  logic [511:0] rsp_data;

  tlt_bank dut (
    .gpu_clk     (gpu_clk),
    .gpu_rst_n   (gpu_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cmp_valid   (cmp_valid),
    .cmp_write   (cmp_write),
    .cmp_rmw     (cmp_rmw),
    .cmp_row     (cmp_row),
    .cmp_lanes   (cmp_lanes),
    .cmp_word    (cmp_word),
    .cmp_wdata   (cmp_wdata),
    .cmp_be      (cmp_be),
    .rnd_valid   (rnd_valid),
    .rnd_row     (rnd_row),
    .rnd_wdata   (rnd_wdata),
    .rnd_be      (rnd_be),
    .rnd_afull   (rnd_afull),
    .rnd_pending (rnd_pending),
    .ret_valid   (ret_valid),
    .ret_region  (ret_region),
    .sw_flush    (sw_flush),
    .sw_start    (sw_start),
    .sw_slot     (sw_slot),
    .sw_idle     (sw_idle),
    .rsp_data    (rsp_data)
  );

  // TYPES
  typedef logic [7:0] byte_set_t [$];

  class compute_pass;
    logic         write;
    logic         rmw;
    logic [7:0]   row;
    logic [15:0]  lanes;
    logic [47:0]  word;
    logic [511:0] wdata;
    logic [63:0]  be;
  endclass

  class render_write;
    logic [7:0]   row;
    logic [255:0] wdata;
    logic [31:0]  be;
  endclass

  class load_beat;
    int           cycle;
    logic [7:0]   row;
    logic [15:0]  lanes;
    logic [47:0]  word;
    bit           resolve;               // a post-reset read that settles each byte to the value seen
    bit           lost;                  // in flight when the reset came, so each slot may read zero
    byte_set_t    allowed [64];
  endclass

  // A store's bytes are surely in the SRAM from the edge that writes them.
  class store_landing;
    int           edge_number;
    logic [7:0]   row;
    logic [255:0] data;
    logic [31:0]  mask;
  endclass

  // BENCH STATE
  string test_name = "";
  string fault = "";
  int    seed = 1;
  longint unsigned random_state = 64'h0;
  int    edge_count = 0;
  int    clock_edges = 0;
  int    watchdog_cycles = 40000;
  int    errors = 0;
  int    loads_checked = 0;
  int    passes_accepted = 0;
  int    renders_accepted = 0;
  int    renders_retired = 0;
  int    resets_done = 0;
  int    workload_passes [3] = '{0, 0, 0};   // loads, full-quarter stores, partial stores
  int    workload_renders [3] = '{0, 0, 0};  // full rows, whole quarters, partial
  int    workload_free = 0;

  logic  reset_sampled = 1'b0;           // gpu_rst_n as the bank's reset register took it at the last edge
  bit    reset_known = 1'b0;
  bit    reset_acted = 1'b0;
  bit    in_reset = 1'b0;                // bank logic in reset at the latest edge
  int    reset_run = 0;
  int    resets_seen = 0;               // reset runs since the start
  bit    quiet = 1'b0;                   // nothing since the reset that could clear sw_idle
  logic  afull_last = 1'b0;
  logic  afull_before = 1'b0;
  int    last_pass_edge = -10;
  bit    last_pass_rmw = 1'b0;
  int    start_edge = -1;
  bit    fault_used = 1'b0;
  bit    trace = 1'b0;
  bit    hold_compute = 1'b0;            // idle inputs keep their values, as the top's gated issue registers do
  bit    hold_render = 1'b0;

  logic  reset_level = 1'b0;             // levels for the next edge, set by the procedures
  logic  switch_flush_level = 1'b0;
  logic  switch_start_level = 1'b0;
  logic  switch_slot_level = 1'b0;
  compute_pass  pass_now;                // offer for the next edge
  render_write  render_now;
  compute_pass  pass_driven;
  render_write  render_driven;
  render_write  held [$];                // accepted render writes not yet retired
  load_beat     beats [$];
  store_landing landings [$];

  byte_set_t view [256][32];             // what a load returns, empty while unknown
  byte_set_t stored [256][32];           // what the SRAM may hold

  event cycle_done;

  // PROCEDURES
  // They sit in a class so that the simulator compiles each of them once instead of expanding it
  // at every call.
  class bench_procedures;

    // UTILITIES
    function automatic void fail(string message);
      errors++;
      if (errors <= REPORT_LIMIT)
        $display("ERROR t=%0t edge=%0d test=%s: %s", $realtime, edge_count, test_name, message);
    endfunction

    function automatic bit fault_once(string name);
      if (fault != name || fault_used)
        return 1'b0;
      fault_used = 1'b1;
      $display("fault %s applied at edge %0d", name, edge_count);
      return 1'b1;
    endfunction

    function automatic logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function automatic int below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    function automatic logic [255:0] random256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32 * i +: 32] = random32();
      return value;
    endfunction

    function automatic logic [511:0] random512();
      return {random256(), random256()};
    endfunction

    function automatic bit holds(byte_set_t set, logic [7:0] value);
      foreach (set[i])
        if (set[i] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic string set_text(byte_set_t set);
      string text = "";
      if (set.size() == 0)
        return "any";
      foreach (set[i]) begin
        if (i > 0)
          text = {text, "/"};
        text = {text, $sformatf("%02h", set[i])};
      end
      return text;
    endfunction

    function automatic void remember(int row, int index, logic [7:0] value);
      if (!holds(stored[row][index], value))
        stored[row][index].push_back(value);
    endfunction

    function automatic bit row_exact(int row);
      for (int index = 0; index < 32; index++)
        if (view[row][index].size() != 1)
          return 1'b0;
      return 1'b1;
    endfunction

    function automatic logic [255:0] row_value(int row);
      logic [255:0] value = '0;
      for (int index = 0; index < 32; index++)
        if (view[row][index].size() > 0)
          value[8 * index +: 8] = view[row][index][view[row][index].size() - 1];
      return value;
    endfunction

    function automatic bit region_held(logic [4:0] region);
      foreach (held[i])
        if (held[i].row[7:3] == region)
          return 1'b1;
      return 1'b0;
    endfunction

    // PASS AND WRITE BUILDERS
    // Fields that the pass does not use carry random values, which the bank must ignore.
    function automatic compute_pass load_pass(logic [7:0] row, logic [15:0] lanes);
      compute_pass pass = new();
      pass.write = 1'b0;
      pass.rmw = 1'b0;
      pass.row = row;
      pass.lanes = lanes;
      pass.word = {random32(), random32()};
      pass.wdata = random512();
      pass.be = {random32(), random32()};
      return pass;
    endfunction

    function automatic compute_pass load_row_pass(logic [7:0] row);
      compute_pass pass = load_pass(row, 16'hFFFF);
      for (int lane = 0; lane < 8; lane++)
        pass.word[3 * lane +: 3] = 3'(lane);
      return pass;
    endfunction

    // Whole quarters, each word written whole by one lane, sometimes twice by a higher lane as well.
    function automatic compute_pass full_store(logic [7:0] row, logic [3:0] quarters);
      compute_pass pass = load_pass(row, 16'h0000);
      int order [16];
      int next = 0;
      pass.write = 1'b1;
      pass.be = '0;
      for (int lane = 0; lane < 16; lane++)
        order[lane] = lane;
      for (int lane = 15; lane > 0; lane--) begin
        int other = below(lane + 1);
        int keep = order[lane];
        order[lane] = order[other];
        order[other] = keep;
      end
      for (int quarter = 0; quarter < 4; quarter++)
        if (quarters[quarter])
          for (int half = 0; half < 2; half++) begin
            int lane = order[next++];
            pass.lanes[lane] = 1'b1;
            pass.word[3 * lane +: 3] = 3'(2 * quarter + half);
            pass.be[4 * lane +: 4] = 4'hF;
          end
      while (next < 16 && below(3) == 0) begin
        int lane = order[next++];
        pass.lanes[lane] = 1'b1;
        if (below(2) == 0 && quarters != 4'h0) begin
          int quarter;
          do quarter = below(4); while (!quarters[quarter]);
          pass.word[3 * lane +: 3] = 3'(2 * quarter + below(2));
          pass.be[4 * lane +: 4] = 4'hF;
        end
      end
      return pass;
    endfunction

    function automatic compute_pass partial_store(logic [7:0] row);
      compute_pass pass = load_pass(row, 16'(random32()));
      pass.write = 1'b1;
      pass.rmw = 1'b1;
      if (pass.lanes == 16'h0000)
        pass.lanes[below(16)] = 1'b1;
      if (below(2) == 0) begin
        int lane = below(16);
        pass.lanes[lane] = 1'b1;
        pass.be[4 * lane +: 4] = 4'(1 << below(4));
      end
      return pass;
    endfunction

    function automatic render_write make_render(logic [7:0] row, logic [31:0] be);
      render_write write = new();
      write.row = row;
      write.wdata = random256();
      write.be = be;
      return write;
    endfunction

    function automatic logic [31:0] quarter_be(logic [3:0] quarters);
      logic [31:0] be = '0;
      for (int quarter = 0; quarter < 4; quarter++)
        if (quarters[quarter])
          be[8 * quarter +: 8] = 8'hFF;
      return be;
    endfunction

    // Each quarter is left out, written whole or written in part, and at least one is written in
    // part, so the write needs a fill.
    function automatic logic [7:0] part_of_quarter();
      logic [7:0] bytes;
      do bytes = 8'(random32()); while (bytes == 8'h00 || bytes == 8'hFF);
      return bytes;
    endfunction

    function automatic logic [31:0] partial_be();
      logic [31:0] be;
      for (int quarter = 0; quarter < 4; quarter++)
        case (below(3))
          0:       be[8 * quarter +: 8] = 8'h00;
          1:       be[8 * quarter +: 8] = 8'hFF;
          default: be[8 * quarter +: 8] = part_of_quarter();
        endcase
      be[8 * below(4) +: 8] = part_of_quarter();
      return be;
    endfunction

    // A store pass's effect on its row: data and enabled bytes, the higher lane winning.
    function automatic void store_effect(compute_pass pass, output logic [255:0] data, output logic [31:0] mask);
      data = '0;
      mask = '0;
      for (int lane = 0; lane < 16; lane++)
        if (pass.lanes[lane])
          for (int k = 0; k < 4; k++)
            if (pass.be[4 * lane + k]) begin
              int index = 4 * int'(pass.word[3 * lane +: 3]) + k;
              data[8 * index +: 8] = pass.wdata[32 * lane + 8 * k +: 8];
              mask[index] = 1'b1;
            end
    endfunction

    function automatic logic [3:0] touched_quarters(logic [31:0] mask);
      logic [3:0] quarters;
      for (int quarter = 0; quarter < 4; quarter++)
        quarters[quarter] = |mask[8 * quarter +: 8];
      return quarters;
    endfunction

    // EDGE: WHAT THE BANK TAKES
    task automatic enter_reset();
      for (int row = 0; row < 256; row++)
        for (int index = 0; index < 32; index++)
          view[row][index] = stored[row][index];
      held.delete();
      foreach (beats[i])
        beats[i].lost = 1'b1;
      landings.delete();
      last_pass_rmw = 1'b0;
      start_edge = -1;
      resets_done++;
    endtask

    task automatic land_stores();
      int keep [$];
      for (int i = 0; i < landings.size(); i++) begin
        if (landings[i].edge_number != edge_count) begin
          keep.push_back(i);
          continue;
        end
        for (int index = 0; index < 32; index++)
          if (landings[i].mask[index]) begin
            int row = int'(landings[i].row);
            stored[row][index] = {landings[i].data[8 * index +: 8]};
            foreach (held[h])
              if (held[h].row == landings[i].row && held[h].be[index])
                remember(row, index, held[h].wdata[8 * index +: 8]);
            for (int j = i + 1; j < landings.size(); j++)
              if (landings[j].row == landings[i].row && landings[j].mask[index])
                remember(row, index, landings[j].data[8 * index +: 8]);
          end
      end
      begin
        store_landing left [$];
        foreach (keep[i])
          left.push_back(landings[keep[i]]);
        landings = left;
      end
    endtask

    task automatic accept_pass(compute_pass pass);
      int row = int'(pass.row);
      passes_accepted++;
      if (last_pass_edge == edge_count - 1 && last_pass_rmw)
        fail("bench rule: a pass was sent in the cycle after a pass with cmp_rmw");
      last_pass_edge = edge_count;
      last_pass_rmw = pass.rmw;
      if (region_held(pass.row[7:3]))
        fail($sformatf("bench rule: a pass to row %02h was sent while a render write of its region was held", pass.row));

      if (!pass.write) begin
        load_beat beat;
        if (pass.lanes == 16'h0000)
          return;
        beat = new();
        beat.cycle = edge_count + RESPONSE_EDGES;
        beat.row = pass.row;
        beat.lanes = pass.lanes;
        beat.word = pass.word;
        for (int lane = 0; lane < 16; lane++)
          if (pass.lanes[lane])
            for (int k = 0; k < 4; k++)
              beat.allowed[4 * lane + k] = view[row][4 * int'(pass.word[3 * lane +: 3]) + k];
        if (fault_once("rsp_data"))
          for (int lane = 0; lane < 16; lane++)
            if (pass.lanes[lane] && beat.allowed[4 * lane].size() > 0) begin
              beat.allowed[4 * lane] = {beat.allowed[4 * lane][0] ^ 8'h01};
              break;
            end
        if (fault_once("rsp_cycle"))
          beat.cycle++;
        if (fault_once("beat_late"))
          beat.cycle = edge_count - 1;
        beats.push_back(beat);
      end else begin
        logic [255:0] data;
        logic [31:0]  mask;
        logic [31:0]  landed;
        logic [255:0] merged;
        logic [3:0]   quarters;
        store_landing landing = new();
        store_effect(pass, data, mask);
        quarters = touched_quarters(mask);
        if (!pass.rmw && mask != quarter_be(quarters))
          fail($sformatf("bench rule: store to row %02h without cmp_rmw covers part of a quarter", pass.row));
        // A read-modify-write writes every touched quarter back, the row's other bytes taken with forwarding.
        landed = mask;
        merged = data;
        if (pass.rmw && row_exact(row)) begin
          landed = quarter_be(quarters);
          for (int index = 0; index < 32; index++)
            if (landed[index] && !mask[index])
              merged[8 * index +: 8] = view[row][index][0];
        end
        for (int index = 0; index < 32; index++)
          if (mask[index]) begin
            view[row][index] = {data[8 * index +: 8]};
            remember(row, index, data[8 * index +: 8]);
          end
        landing.edge_number = edge_count + (pass.rmw ? 2 : 1);
        landing.row = pass.row;
        landing.data = merged;
        landing.mask = landed;
        if (mask != '0)
          landings.push_back(landing);
        if (pass.rmw)
          quiet = 1'b0;
      end
    endtask

    task automatic accept_render(render_write write);
      int row = int'(write.row);
      renders_accepted++;
      if (afull_before)
        fail("bench rule: a render write was sent in the cycle after rnd_afull was seen");
      if (fault == "held_lost" && fault_once("held_lost"))
        ;
      else
        held.push_back(write);
      for (int index = 0; index < 32; index++)
        if (write.be[index]) begin
          view[row][index] = {write.wdata[8 * index +: 8]};
          remember(row, index, write.wdata[8 * index +: 8]);
        end
      quiet = 1'b0;
    endtask

    // Word j of row i of each block trades places with word i of row j.
    function automatic void transpose_slot(logic slot);
      for (int block = 0; block < 16; block++)
        for (int i = 0; i < 8; i++)
          for (int j = i + 1; j < 8; j++)
            for (int k = 0; k < 4; k++) begin
              int row_i = {slot, 4'(block), 3'(i)};
              int row_j = {slot, 4'(block), 3'(j)};
              byte_set_t keep;
              if (fault == "transpose" && block == 0 && i == 0 && j == 1 && k == 0 && fault_once("transpose"))
                continue;
              keep = view[row_i][4 * j + k];
              view[row_i][4 * j + k] = view[row_j][4 * i + k];
              view[row_j][4 * i + k] = keep;
              keep = stored[row_i][4 * j + k];
              stored[row_i][4 * j + k] = stored[row_j][4 * i + k];
              stored[row_j][4 * i + k] = keep;
            end
    endfunction

    task automatic at_edge();
      bit resetting;
      edge_count++;
      if (!reset_known) begin
        reset_known = 1'b1;
        reset_sampled = gpu_rst_n;
        return;
      end
      resetting = !reset_sampled;
      reset_sampled = gpu_rst_n;
      in_reset = resetting;
      if (resetting) begin
        reset_acted = 1'b1;
        if (reset_run == 0) begin
          resets_seen++;
          enter_reset();
        end
        reset_run++;
        quiet = 1'b1;
        return;
      end
      reset_run = 0;
      land_stores();
      if (cmp_valid)
        accept_pass(pass_driven);
      if (rnd_valid)
        accept_render(render_driven);
      if (sw_start) begin
        start_edge = edge_count;
        quiet = 1'b0;
        transpose_slot(sw_slot);
      end
    endtask

    // CYCLE: WHAT THE BANK SHOWS
    // At power-up the output register can show its start state for the first two edges of the
    // reset, since the bank registers the reset once and the register loads from the lane
    // register one edge after that is cleared.
    task automatic check_response();
      load_beat beat = null;
      bit power_up_settling = in_reset && resets_seen == 1 && reset_run <= 2;
      while (beats.size() > 0 && beats[0].cycle < edge_count) begin
        fail("a load beat was left behind");
        void'(beats.pop_front());
      end
      if (beats.size() > 0 && beats[0].cycle == edge_count)
        beat = beats.pop_front();
      for (int lane = 0; lane < 16; lane++) begin
        logic [31:0] slot = rsp_data[32 * lane +: 32];
        if (beat != null && beat.lanes[lane] && beat.lost && slot == 32'h0)
          continue;
        if (beat != null && beat.lanes[lane]) begin
          for (int k = 0; k < 4; k++)
            if (beat.allowed[4 * lane + k].size() > 0 && !holds(beat.allowed[4 * lane + k], slot[8 * k +: 8]))
              fail($sformatf("rsp_data lane %0d byte %0d (row %02h word %0d) is %02h, expected %s", lane, k, beat.row,
                             beat.word[3 * lane +: 3], slot[8 * k +: 8], set_text(beat.allowed[4 * lane + k])));
          for (int other = 0; other < lane; other++)
            if (beat.lanes[other] && beat.word[3 * other +: 3] == beat.word[3 * lane +: 3]) begin
              logic [31:0] first = rsp_data[32 * other +: 32];
              if (fault == "lane_pair" && fault_once("lane_pair"))
                first ^= 32'h1;
              if (first != slot)
                fail($sformatf("rsp_data lanes %0d and %0d read word %0d of row %02h as %08h and %08h", other, lane,
                               beat.word[3 * lane +: 3], beat.row, first, slot));
              break;
            end
        end else if (slot != 32'h0 && !power_up_settling)
          fail($sformatf("rsp_data lane %0d is %08h in a slot with no load", lane, slot));
      end
      if (beat != null) begin
        loads_checked++;
        if (beat.resolve && !beat.lost)
          for (int lane = 0; lane < 16; lane++)
            if (beat.lanes[lane])
              for (int k = 0; k < 4; k++) begin
                int index = 4 * int'(beat.word[3 * lane +: 3]) + k;
                logic [7:0] seen = rsp_data[32 * lane + 8 * k +: 8];
                if (view[beat.row][index].size() != 1 && holds(view[beat.row][index], seen)) begin
                  view[beat.row][index] = {seen};
                  stored[beat.row][index] = {seen};
                end
              end
      end
    endtask

    task automatic check_retire();
      if (in_reset || (ret_valid && fault_once("ret_reset"))) begin
        if (ret_valid)
          fail("ret_valid is high while the bank is in reset");
        return;
      end
      if (!ret_valid)
        return;
      if (held.size() == 0) begin
        fail("ret_valid is high with no render write held");
        return;
      end
      begin
        render_write write = held.pop_front();
        logic [4:0] region = write.row[7:3];
        if (fault_once("ret_region"))
          region++;
        if (ret_region != region)
          fail($sformatf("ret_region is %0d, the oldest held write (row %02h) is in region %0d", ret_region, write.row, region));
        renders_retired++;
      end
    endtask

    task automatic check_flags();
      int count = held.size();
      int afull_at = 2;
      if (fault == "held_count")
        count++;
      if (fault == "afull_level")
        afull_at = 1;
      if (rnd_pending !== (count >= 1))
        fail($sformatf("rnd_pending is %b with %0d render writes held", rnd_pending, count));
      if (rnd_afull !== (count >= afull_at))
        fail($sformatf("rnd_afull is %b with %0d render writes held", rnd_afull, count));
    endtask

    task automatic check_idle();
      logic expected = 1'b1;
      string when = "after reset with no render work";
      if (in_reset)
        when = "in reset";
      if (fault == "idle_reset")
        expected = 1'b0;
      if ((in_reset || quiet) && sw_idle !== expected)
        fail($sformatf("sw_idle is %b %s", sw_idle, when));
    endtask

    task automatic at_cycle();
      if (trace)
        $display("cycle %0d: rst_n %b in_reset %b cmp %b/%b/%b row %02h rnd %b row %02h | ret %b/%0d pending %b afull %b idle %b rsp %0s held %0d",
                 edge_count, gpu_rst_n, in_reset, cmp_valid, cmp_write, cmp_rmw, cmp_row, rnd_valid, rnd_row, ret_valid,
                 ret_region, rnd_pending, rnd_afull, sw_idle, (rsp_data != 0) ? "data" : "zero", held.size());
      afull_before = afull_last;
      afull_last = rnd_afull;
      if (reset_acted) begin
        check_response();
        check_retire();
        check_flags();
        check_idle();
      end
      -> cycle_done;
    endtask

    task automatic tick();
      @(cycle_done);
    endtask

    // OFFER RULES
    // Offers decided after the check of cycle e are taken at edge e + 1.
    function automatic bit pass_allowed(compute_pass pass);
      if (last_pass_edge == edge_count && last_pass_rmw && fault != "rmw_rule")
        return 1'b0;
      return !region_held(pass.row[7:3]) || fault == "barrier_rule";
    endfunction

    function automatic bit render_allowed();
      return !afull_before || fault == "afull_rule";
    endfunction

    // WAITING
    // Once nothing is held or in flight and sw_idle shows no pending row, the SRAM holds what a load
    // returns.
    task automatic settle();
      int calm = 0;
      int waited = 0;
      int limit = (fault == "settle_time") ? 1 : SETTLE_LIMIT;
      while (calm < 3) begin
        tick();
        waited++;
        if (held.size() == 0 && landings.size() == 0 && beats.size() == 0 && sw_idle === 1'b1)
          calm++;
        else
          calm = 0;
        if (waited > limit) begin
          fail($sformatf("bank not idle %0d cycles after the last offer (held %0d, sw_idle %b)", waited, held.size(), sw_idle));
          break;
        end
      end
      for (int row = 0; row < 256; row++)
        for (int index = 0; index < 32; index++)
          stored[row][index] = view[row][index];
    endtask

    task automatic offer_pass(compute_pass pass);
      while (!pass_allowed(pass))
        tick();
      pass_now = pass;
      tick();
    endtask

    task automatic offer_render(render_write write);
      while (!render_allowed())
        tick();
      render_now = write;
      tick();
    endtask

    // Loads every word of each row once and settles rows left uncertain by a reset.
    task automatic verify_rows(logic [7:0] rows [$]);
      foreach (rows[i]) begin
        compute_pass pass = load_row_pass(rows[i]);
        while (!pass_allowed(pass))
          tick();
        pass_now = pass;
        tick();
        if (beats.size() > 0)
          beats[beats.size() - 1].resolve = 1'b1;
      end
      settle();
    endtask

    // Writes every row whole with stores that cover all quarters.
    task automatic fill_rows();
      for (int row = 0; row < 256; row++) begin
        compute_pass pass = full_store(8'(row), 4'hF);
        offer_pass(pass);
      end
      settle();
    endtask

    // RESET
    task automatic offer_in_reset(logic [7:0] rows [$], int kind, int index);
      logic [7:0] row = rows[below(rows.size())];
      case ((kind >= 0) ? kind : index % 3)
        0:       pass_now = load_pass(row, 16'(random32()) | 16'h0001);
        1:       pass_now = full_store(row, 4'(random32()) | 4'h1);
        default: pass_now = partial_store(row);
      endcase
      row = rows[below(rows.size())];
      render_now = make_render(row, (index % 2 == 0) ? quarter_be(4'(random32()) | 4'h1) : partial_be());
    endtask

    // gpu_rst_n is sampled low at edge A and high at edge B = A + low_edges; the bank's logic is in reset
    // from A + 1 through B. Offers from A + 1 through B, the last of kind last_kind.
    task automatic reset_pulse(int low_edges, logic [7:0] rows [$], int last_kind, bit offer);
      reset_level = 1'b0;
      tick();
      for (int i = 1; i <= low_edges; i++) begin
        if (i == low_edges || (i == low_edges - 1 && fault == "reset_short"))
          reset_level = 1'b1;
        if (offer)
          offer_in_reset(rows, (i == low_edges) ? last_kind : -1, i);
        tick();
        if (!in_reset)
          fail("bench: the bank left reset before the edge that sampled gpu_rst_n high");
      end
    endtask

    task automatic start_run(bit offer, logic [7:0] rows [$]);
      for (int i = 1; i < START_RESET_EDGES; i++) begin
        if (offer && i >= 2)
          offer_in_reset(rows, -1, i);
        tick();
      end
      reset_level = 1'b1;
      if (offer)
        offer_in_reset(rows, 0, 0);
      tick();
    endtask

    // DATA FOR THE PENDING ROW
    // A value for a byte that no OR or AND of it with earlier values can imitate, and which itself is
    // no OR or AND of two earlier values. Values with three to five bits set, and no pair that covers
    // every bit or none, leave room for the values after it.
    function automatic logic [7:0] fresh(byte_set_t earlier);
      logic [7:0] value;
      for (int attempt = 0; attempt < ((fault == "fresh") ? 0 : 20000); attempt++) begin
        bit good = 1'b1;
        value = 8'(random32());
        if ($countones(value) < 3 || $countones(value) > 5)
          continue;
        foreach (earlier[i]) begin
          if ((value | earlier[i]) == 8'hFF || (value & earlier[i]) == 8'h00)
            good = 1'b0;
          if (value == earlier[i] || holds(earlier, value | earlier[i]) || holds(earlier, value & earlier[i]))
            good = 1'b0;
          if ((value | earlier[i]) == value || (value & earlier[i]) == value)
            good = 1'b0;
          foreach (earlier[j])
            if (value == (earlier[i] | earlier[j]) || value == (earlier[i] & earlier[j]))
              good = 1'b0;
        end
        if (good)
          return value;
      end
      fail($sformatf("bench: no fresh byte value found beside %s", set_text(earlier)));
      return value;
    endfunction

    // Bytes that already have four values are left out of the write.
    function automatic logic [255:0] fresh_row(ref byte_set_t planned [32], ref logic [31:0] be);
      logic [255:0] data = random256();
      for (int index = 0; index < 32; index++)
        if (be[index] && planned[index].size() >= 4)
          be[index] = 1'b0;
        else if (be[index]) begin
          data[8 * index +: 8] = fresh(planned[index]);
          planned[index].push_back(data[8 * index +: 8]);
        end
      return data;
    endfunction

    // TESTS
    task automatic run_load();
      logic [7:0] rows [$];
      fill_rows();
      for (int row = 0; row < 256; row++)
        rows.push_back(8'(row));
      verify_rows(rows);
      for (int shift = 0; shift < 8; shift++) begin
        compute_pass pass = load_pass(8'(random32()), 16'hFFFF);
        for (int lane = 0; lane < 16; lane++)
          pass.word[3 * lane +: 3] = 3'(lane + shift);
        offer_pass(pass);
      end
      for (int lane = 0; lane < 16; lane++)
        offer_pass(load_pass(8'(random32()), 16'(1 << lane)));
      for (int i = 0; i < 200; i++) begin
        logic [15:0] lanes;
        case (below(4))
          0:       lanes = 16'hFFFF;
          1:       lanes = 16'(1 << below(16));
          2:       lanes = (below(4) == 0) ? 16'h0000 : 16'(random32());
          default: lanes = 16'(random32());
        endcase
        if (below(5) == 0)
          tick();
        offer_pass(load_pass(8'(random32()), lanes));
      end
      for (int i = 0; i < 40; i++) begin
        logic [7:0] row = 8'(random32());
        offer_pass(full_store(row, 4'(random32()) | 4'h1));
        offer_pass(load_pass(row, 16'hFFFF));
      end
      settle();
    endtask

    task automatic run_store();
      logic [7:0] rows [$];
      fill_rows();
      for (int i = 0; i < 12; i++)
        rows.push_back(8'(random32()));
      for (int i = 0; i < 120; i++) begin
        logic [7:0] row = rows[below(rows.size())];
        case (below(5))
          0:       offer_pass(full_store(row, 4'(random32())));
          1:       offer_pass(full_store(row, 4'(1 << below(4))));
          2:       begin
            compute_pass pass = partial_store(row);
            if (fault == "quarter_rule")
              pass.rmw = 1'b0;
            offer_pass(pass);
          end
          3:       begin
            compute_pass pass = full_store(row, 4'(random32()) | 4'h1);
            pass.rmw = 1'b1;
            offer_pass(pass);
          end
          default: offer_pass(load_pass(row, 16'(random32())));
        endcase
      end
      // Many lanes on one or two words, where byte by byte the higher lane wins.
      for (int i = 0; i < 100; i++) begin
        logic [7:0] row = rows[below(rows.size())];
        compute_pass pass = partial_store(row);
        logic [2:0] words [2];
        words[0] = 3'(random32());
        words[1] = (below(2) == 0) ? words[0] : 3'(random32());
        pass.lanes = (below(2) == 0) ? 16'hFFFF : 16'(random32());
        for (int lane = 0; lane < 16; lane++)
          pass.word[3 * lane +: 3] = words[below(2)];
        offer_pass(pass);
        if (below(2) == 0)
          offer_pass(load_row_pass(row));
      end
      for (int i = 0; i < 20; i++) begin
        logic [7:0] row = rows[below(rows.size())];
        offer_pass(partial_store(row));
        offer_pass(load_row_pass(row));
        offer_pass(full_store(row, 4'(random32()) | 4'h2));
        offer_pass(load_row_pass(row));
      end
      settle();
      verify_rows(rows);
    endtask

    // Render traffic at the highest rate rnd_afull allows, with loads of other regions in between.
    task automatic render_stream(logic [7:0] rows [$], int cycles, int partial_percent, int pass_percent);
      for (int i = 0; i < cycles; i++) begin
        if (render_allowed() && below(8) != 0) begin
          logic [7:0] row = rows[below(rows.size())];
          render_now = make_render(row, (below(100) < partial_percent) ? partial_be() : quarter_be(4'(random32()) | 4'h1));
        end
        if (below(100) < pass_percent) begin
          compute_pass pass;
          logic [7:0] row = rows[below(rows.size())];
          case (below(4))
            0:       pass = full_store(row, 4'(random32()) | 4'h1);
            1:       pass = partial_store(row);
            default: pass = load_pass(row, 16'(random32()));
          endcase
          if (pass_allowed(pass))
            pass_now = pass;
        end
        tick();
      end
    endtask

    // A load of another region on every edge that is not free, so the only render cycles are those
    // behind the free edges.
    task automatic filler_edge(logic [7:0] fillers [$], bit free);
      if (!free)
        pass_now = load_pass(fillers[below(fillers.size())], 16'(random32()) | 16'h0001);
      tick();
    endtask

    // ret_valid is high after the edge that writes or merges a render write.
    task automatic expect_retire(bit expected, string what);
      if (fault == "retire_edge" && expected && fault_once("retire_edge"))
        expected = 1'b0;
      if (ret_valid !== expected)
        fail($sformatf("ret_valid is %b in the cycle after the edge of %s", ret_valid, what));
    endtask

    // The first write is partial and is read in the render cycle behind the free second edge, and
    // fills the pending row at the next edge. The second, if any, merges behind the free fourth edge.
    // No render cycle finds the queue empty while the row is pending, or the row would be written back.
    task automatic make_pending(logic [7:0] row, render_write writes [$], logic [7:0] fillers [$]);
      int waited = 0;
      bit two = writes.size() > 1;
      render_now = writes[0];
      filler_edge(fillers, 1'b0);
      if (two)
        render_now = writes[1];
      filler_edge(fillers, 1'b1);
      filler_edge(fillers, 1'b0);
      filler_edge(fillers, two);
      expect_retire(1'b1, "the fill of a partial render write");
      if (two) begin
        filler_edge(fillers, 1'b0);
        expect_retire(1'b1, "a render write merged into the pending row");
      end
      while (region_held(row[7:3]) || fault == "never_retire") begin
        filler_edge(fillers, waited % 2 == 1);
        if (++waited > SETTLE_LIMIT) begin
          fail($sformatf("render writes to row %02h never retire", row));
          break;
        end
      end
    endtask

    // A partial render write makes the pending row of its row, a whole quarter of a second write
    // merges into it, and a store that covers a whole quarter reaches the row while it is still pending.
    task automatic pending_store(logic [7:0] row, bit load_early);
      render_write writes [$];
      logic [7:0] fillers [$];
      fillers.push_back(row ^ 8'h40);
      writes.push_back(make_render(row, 32'h0000_00F0 | (random32() & 32'h0000_FF00)));
      writes.push_back(make_render(row, 32'h00FF_0000));
      make_pending(row, writes, fillers);
      pass_now = full_store(row, 4'h8);
      tick();
      if (load_early)
        offer_pass(load_row_pass(row));
      settle();
      offer_pass(load_row_pass(row));
    endtask

    // Render writes arrive at the given edges under loads of another region on every edge but the free
    // ones, and ret_valid must be high after exactly the given edges, all counted from the first edge.
    task automatic render_script(logic [7:0] fillers [$], int length, int arrive [$], render_write writes [$],
                                 int free [$], int retire [$], string what);
      for (int offset = 0; offset < length; offset++) begin
        bit is_free = 1'b0;
        bit retires = 1'b0;
        foreach (arrive[i])
          if (arrive[i] == offset) begin
            if (!render_allowed() || fault_once("script_afull"))
              fail("bench: a scripted render write meets rnd_afull");
            render_now = writes[i];
          end
        foreach (free[i])
          if (free[i] == offset)
            is_free = 1'b1;
        foreach (retire[i])
          if (retire[i] == offset)
            retires = 1'b1;
        filler_edge(fillers, is_free);
        expect_retire(retires, what);
      end
    endtask

    task automatic render_cycles(logic [7:0] row);
      logic [7:0] rows [$];
      logic [7:0] fillers [$];
      logic [7:0] other = row ^ 8'h01;
      render_write writes [$];
      rows = '{row, other};
      fillers.push_back(row ^ 8'h40);

      writes = '{make_render(row, quarter_be(4'(random32()) | 4'h1))};
      render_script(fillers, 5, '{0}, writes, '{1}, '{2}, "a render write of whole quarters");
      settle();
      writes = '{make_render(row, partial_be())};
      render_script(fillers, 5, '{0}, writes, '{1}, '{3}, "the fill of a partial render write");
      settle();
      writes = '{make_render(row, partial_be()), make_render(row, (below(2) == 0) ? partial_be() : quarter_be(4'(random32())))};
      render_script(fillers, 9, '{0, 5}, writes, '{1, 6}, '{3, 7}, "a render write that hits the pending row");
      settle();
      writes = '{make_render(row, partial_be()), make_render(other, quarter_be(4'(random32()) | 4'h1))};
      render_script(fillers, 11, '{0, 5}, writes, '{1, 6, 8}, '{3, 9}, "a whole-quarter write behind the write-back of another row");
      settle();
      writes = '{make_render(row, partial_be()), make_render(other, partial_be())};
      render_script(fillers, 12, '{0, 5}, writes, '{1, 6, 8}, '{3, 10}, "a partial write behind the write-back of another row");
      settle();
      writes = '{make_render(row, partial_be()), make_render(row, partial_be())};
      render_script(fillers, 11, '{0, 6}, writes, '{1, 4, 7}, '{3, 9}, "a partial write after the pending row went back with an empty queue");
      settle();
      verify_rows(rows);
    endtask

    task automatic run_render();
      logic [7:0] rows [$];
      fill_rows();
      for (int i = 0; i < 6; i++)
        rows.push_back(8'(random32()));
      rows.push_back(rows[0] ^ 8'h01);
      rows.push_back(rows[1] ^ 8'h80);

      // Whole quarters go straight to the SRAM.
      render_stream(rows, 200, 0, 0);
      settle();
      verify_rows(rows);

      // Partial writes through the pending row, with hits, misses and loads that wait for the retire.
      render_stream(rows, 300, 60, 30);
      settle();
      verify_rows(rows);
      render_stream(rows[0:1], 200, 80, 40);
      settle();
      verify_rows(rows);

      // Render writes held under loads every cycle until rnd_afull stops them.
      for (int i = 0; i < 12; i++) begin
        if (render_allowed())
          render_now = make_render(rows[2], partial_be());
        if (i >= 2) begin
          compute_pass pass = load_pass(rows[2] ^ 8'h40, 16'hFFFF);
          if (pass_allowed(pass))
            pass_now = pass;
        end
        tick();
      end
      settle();
      verify_rows(rows);

      for (int i = 0; i < 8; i++) begin
        pending_store(rows[i % 4], i % 2 == 1);
        settle();
      end

      // Retire edges of each way through the write merge.
      for (int i = 0; i < 4; i++)
        render_cycles(rows[i]);
    endtask

    // SWITCH
    task automatic flush_bank();
      int waited = 0;
      int limit = FLUSH_LIMIT;
      switch_flush_level = 1'b1;
      repeat (4) tick();
      while (sw_idle !== 1'b1 || fault == "flush_time") begin
        tick();
        if (++waited > limit) begin
          fail($sformatf("sw_idle still low %0d cycles after sw_flush", waited + 4));
          break;
        end
      end
    endtask

    task automatic switch_slot(logic slot);
      int rise = -1;
      int registered;
      int limit = (fault == "switch_time") ? TRANSPOSE_ACCESSES - 4 : SWITCH_LIMIT;
      flush_bank();
      settle();
      switch_slot_level = slot;
      switch_start_level = (fault != "start_lost");
      tick();
      switch_start_level = 1'b0;
      registered = edge_count;
      if (start_edge != registered)
        fail("bench: sw_start was not taken");
      if (sw_idle !== ((fault == "idle_start") ? 1'b0 : 1'b1))
        fail($sformatf("sw_idle is %b in the cycle after the edge that registered sw_start", sw_idle));
      while (rise < 0) begin
        tick();
        if (sw_idle === 1'b1 && fault != "switch_hang")
          rise = edge_count - registered;
        else if (edge_count - registered > 2 * SWITCH_LIMIT) begin
          fail("sw_idle did not return after sw_start");
          break;
        end
      end
      $display("switch of slot %0d: sw_idle high again %0d edges after the edge that registered sw_start", slot, rise);
      if (rise == 1)
        fail("sw_idle is still high at the edge after the one that registered sw_start");
      else if (rise >= 0 && (rise < TRANSPOSE_ACCESSES || rise > limit))
        fail($sformatf("sw_idle rose %0d edges after sw_start was registered, expected %0d to %0d", rise,
                       TRANSPOSE_ACCESSES, limit));
      for (int i = 0; i < 6; i++) begin
        tick();
        if (sw_idle !== 1'b1 || fault == "idle_after")
          fail("sw_idle fell again after the switch");
      end
      switch_flush_level = 1'b0;
    endtask

    task automatic run_switch();
      logic [7:0] rows [$];
      fill_rows();

      // The last render write before the switch leaves a pending row behind it.
      offer_render(make_render({1'b1, 4'd3, 3'd5}, 32'h0000_000F));
      while (held.size() > 0)
        tick();
      switch_slot(1'b1);
      for (int block = 0; block < 16; block += 5)
        for (int i = 0; i < 8; i++)
          rows.push_back({1'b1, 4'(block), 3'(i)});
      rows.push_back({1'b0, 4'd3, 3'd5});
      rows.push_back({1'b0, 4'd0, 3'd0});
      verify_rows(rows);

      // A write into the switched slot, then the same transpose back.
      render_stream(rows[0:7], 40, 50, 20);
      settle();
      switch_slot(1'b1);
      verify_rows(rows);

      rows.delete();
      for (int i = 0; i < 8; i++)
        rows.push_back({1'b0, 4'd9, 3'(i)});
      switch_slot(1'b0);
      verify_rows(rows);
    endtask

    // WORKLOAD
    // Compute passes at the issue stage's rate: one on every edge, less the write-back edge behind each
    // read-modify-write and, while render waits, a free edge after six busy ones. A partial store is
    // held back at five, because its write-back would push the free edge out by one.
    // Render writes and passes that keep arriving while sw_flush is high, as those of the top's
    // stages do after it takes a SWITCH write. The bank must drain them with every row written
    // back, and every byte must land.
    task automatic run_flush_render();
      logic [7:0] rows [$];
      fill_rows();
      for (int i = 0; i < 8; i++)
        rows.push_back({1'b0, 4'd2, 3'(i)});
      switch_flush_level = 1'b1;
      render_stream(rows[0:3], 80, 100, 10);
      render_stream(rows, 80, 70, 25);
      settle();
      verify_rows(rows);
      switch_flush_level = 1'b0;
      settle();
      verify_rows(rows);
    endtask

    task automatic workload_stream(int cycles, ref logic [7:0] render_rows [$]);
      int busy = 0;
      logic [4:0] region = 5'(below(16));
      logic [7:0] render_row = {region, 3'(random32())};
      compute_pass last_store = full_store(8'h00, 4'hF);
      for (int i = 0; i < cycles; i++) begin
        bit writeback = last_pass_edge == edge_count && last_pass_rmw;

        // Render writes move to another region of slot 0 now and then, and compute never enters
        // the region they write, so no pass waits at the barrier.
        if (i % 400 == 399)
          region = {1'b0, 4'(region + 5'd1 + 5'(below(15)))};
        if (render_allowed()) begin
          logic [31:0] be;
          if (below(2) == 0 || render_row[7:3] != region)
            render_row = {region, 3'(random32())};
          case (below(5))
            0, 1:    be = 32'hFFFF_FFFF;
            2:       be = quarter_be(4'(random32()) | 4'h1);
            default: be = partial_be();
          endcase
          render_now = make_render(render_row, be);
          if (!(render_row inside {render_rows}))
            render_rows.push_back(render_row);
          workload_renders[be == 32'hFFFF_FFFF ? 0 : (be == quarter_be(touched_quarters(be)) ? 1 : 2)]++;
        end

        // Compute
        if (held.size() == 0)
          busy = 0;
        if (writeback) begin
          busy++;
        end else if (held.size() > 0 && busy >= 6) begin
          busy = 0;
          workload_free++;
        end else begin
          compute_pass pass;
          logic [7:0] row;
          int kind = below(20);
          do row = 8'(random32()); while (row[7:3] == region || region_held(row[7:3]));
          if (kind < 3 && !(held.size() > 0 && busy >= 5)) begin
            pass = partial_store(row);
            workload_passes[2]++;
          end else if (kind < 10) begin
            pass = full_store(row, 4'hF);
            workload_passes[1]++;
          end else begin
            // Loads carry the last store's data and byte enables, which the top's issue register holds.
            pass = load_row_pass(row);
            for (int lane = 0; lane < 8; lane++)
              pass.word[3 * lane +: 3] = 3'(lane + i);
            pass.wdata = last_store.wdata;
            pass.be = last_store.be;
            workload_passes[0]++;
          end
          if (pass.write)
            last_store = pass;
          pass_now = pass;
          busy++;
        end
        tick();
      end
    endtask

    task automatic run_workload();
      logic [7:0] render_rows [$];
      logic [7:0] rows [$];
      int first_edge;
      hold_compute = 1'b1;
      hold_render = 1'b1;
      fill_rows();
      first_edge = edge_count;

      // The render inputs are shared by the eight banks, so between this bank's writes they carry
      // those of the others and change on every edge while the port streams.
      hold_render = 1'b0;
      workload_stream(2000, render_rows);

      // Both ports are held while the last render writes retire, then slot 1 is transposed.
      hold_render = 1'b1;
      while (held.size() > 0)
        tick();
      switch_slot(1'b1);

      hold_render = 1'b0;
      workload_stream(2000, render_rows);
      hold_render = 1'b1;
      settle();
      rows = render_rows;
      for (int i = 0; i < 16; i++)
        rows.push_back({1'b1, 4'(i), 3'(random32())});
      verify_rows(rows);
      $display("workload: %0d edges from the end of the fill, loads %0d, full-quarter stores %0d, partial stores %0d, free edges %0d",
               edge_count - first_edge, workload_passes[0], workload_passes[1], workload_passes[2], workload_free);
      $display("workload: render writes %0d full rows, %0d whole quarters, %0d partial, to %0d rows",
               workload_renders[0], workload_renders[1], workload_renders[2], render_rows.size());
    endtask

    // Passes and render writes on every cycle of a reset, the last of each kind, then none, or a pass and
    // a render write in the first cycle after it.
    task automatic run_reset();
      logic [7:0] victims [$];
      logic [7:0] others [$];
      for (int i = 0; i < 10; i++)
        victims.push_back(8'(random32()));
      for (int i = 0; i < 6; i++)
        others.push_back(8'(random32()));
      start_run(1'b1, victims);
      fill_rows();

      for (int round = 0; round < 9; round++) begin
        int last = round % 3;
        int after = round / 3;
        logic [7:0] row = others[below(others.size())];
        logic [7:0] wrote [$];
        if (fault == "reset_keep" && round == 1 && fault_once("reset_keep"))
          stored[victims[0]][0] = {stored[victims[0]][0][0] ^ 8'h80};
        reset_pulse(4 + below(4), victims, (after == 0) ? last : (last == 2 ? 1 : last), 1'b1);
        case (after)
          0: ;
          1: begin
            pass_now = load_row_pass(row);
            render_now = make_render(others[0], quarter_be(4'(random32()) | 4'h1));
          end
          default: begin
            pass_now = (last == 0) ? full_store(row, 4'hF) : partial_store(row);
            render_now = make_render(others[1], partial_be());
          end
        endcase
        tick();
        if (after == 2 && pass_driven.rmw)
          tick();
        if (after != 0)
          offer_pass(load_row_pass(row));
        repeat (8) tick();
        settle();
        wrote = victims;
        foreach (others[i])
          wrote.push_back(others[i]);
        verify_rows(wrote);
      end
    endtask

    // Random traffic into which the reset falls, in every phase of a pass or write, with a pass and a
    // render write in the first cycle after it now and then.
    task automatic run_reset_traffic();
      logic [7:0] rows [$];
      start_run(1'b0, rows);
      fill_rows();
      for (int i = 0; i < 12; i++)
        rows.push_back(8'(random32()));
      rows.push_back(rows[0] ^ 8'h01);
      rows.push_back(rows[1] ^ 8'h02);
      for (int round = 0; round < 8; round++) begin
        render_stream(rows, 20 + below(40), 50, 50);
        if (render_allowed() && below(2) == 0)
          render_now = make_render(rows[below(rows.size())], partial_be());
        begin
          compute_pass pass = (below(2) == 0) ? partial_store(rows[below(rows.size())]) : full_store(rows[below(rows.size())], 4'hF);
          if (pass_allowed(pass))
            pass_now = pass;
        end
        reset_pulse(4 + below(5), rows, below(2), 1'b1);
        if (below(2) == 0) begin
          pass_now = (below(2) == 0) ? load_row_pass(rows[below(rows.size())]) : full_store(rows[below(rows.size())], 4'h3);
          render_now = make_render(rows[below(rows.size())], partial_be());
        end
        tick();
        verify_rows(rows);
      end
    endtask

    // The pending row of a partial render write takes more render writes and a store with cmp_rmw, and a
    // reset falls before it is written back. Every byte must then hold a value it has had.
    task automatic run_pending_reset();
      logic [7:0] rows [$];
      start_run(1'b0, rows);
      fill_rows();
      for (int round = 0; round < 8; round++) begin
        bit with_reset = (round % 4) != 3;
        bit two_before = round % 2;
        logic [7:0] row = {1'(round), 4'(random32()), 3'(random32())};
        logic [7:0] fillers [$];
        byte_set_t planned [32];
        logic [255:0] old_value;
        logic [255:0] newest;
        logic [255:0] seen;
        logic [31:0] store_be;
        compute_pass store;
        render_write writes [$];
        int lost = 0;

        while (fillers.size() < 4) begin
          logic [7:0] other = 8'(random32());
          if (other[7:3] != row[7:3])
            fillers.push_back(other);
        end

        // Old bytes with three to five bits set.
        begin
          compute_pass pass = full_store(row, 4'hF);
          for (int lane = 0; lane < 16; lane++)
            for (int k = 0; k < 4; k++) begin
              logic [7:0] value;
              do value = 8'(random32()); while ($countones(value) < 3 || $countones(value) > 5);
              pass.wdata[32 * lane + 8 * k +: 8] = value;
            end
          offer_pass(pass);
          settle();
        end
        old_value = row_value(row);
        for (int index = 0; index < 32; index++)
          planned[index] = {old_value[8 * index +: 8]};

        // Render writes before the store, the first partial
        for (int i = 0; i < (two_before ? 2 : 1); i++) begin
          render_write write = make_render(row, partial_be());
          logic [31:0] be = write.be;
          write.wdata = fresh_row(planned, be);
          write.be = be;
          writes.push_back(write);
        end
        store = partial_store(row);
        store.lanes = 16'h0000;
        store_be = partial_be() & ~32'h0000_FF00;
        if (store_be == '0)
          store_be = 32'h0000_0001;
        begin
          logic [255:0] data = fresh_row(planned, store_be);
          for (int index = 0; index < 32; index++)
            if (store_be[index]) begin
              int lane = index / 4 + 8 * below(2);
              store.lanes[lane] = 1'b1;
              store.word[3 * lane +: 3] = 3'(index / 4);
            end
          for (int lane = 0; lane < 16; lane++) begin
            store.be[4 * lane +: 4] = store.lanes[lane] ? store_be[4 * (lane % 8) +: 4] : 4'h0;
            if (store.lanes[lane])
              store.wdata[32 * lane +: 32] = data[32 * (lane % 8) +: 32];
          end
        end
        for (int i = 0; i < 3; i++) begin
          render_write write = make_render(row, partial_be() & ~store_be);
          logic [31:0] be = write.be;
          write.wdata = fresh_row(planned, be);
          write.be = be;
          writes.push_back(write);
        end

        begin
          render_write first [$];
          first.push_back(writes[0]);
          if (two_before)
            first.push_back(writes[1]);
          make_pending(row, first, fillers);
        end
        pass_now = store;
        tick();

        // Behind the write-back two more writes merge in the render cycles of the free edges, and the
        // last one stays queued behind loads on every edge until the reset.
        begin
          bit third = 1'b0;
          render_now = writes[two_before ? 2 : 1];
          tick();
          if (render_allowed()) begin
            render_now = writes[two_before ? 3 : 2];
            third = 1'b1;
          end
          filler_edge(fillers, 1'b0);
          if (render_allowed()) begin
            render_now = writes[two_before ? 4 : 3];
            third = 1'b1;
          end
          filler_edge(fillers, 1'b1);
          filler_edge(fillers, 1'b0);
          expect_retire(1'b1, "a render write merged into the pending row after the write-back");
          filler_edge(fillers, 1'b1);
          filler_edge(fillers, 1'b0);
          expect_retire(third, "a render write merged into the pending row after the write-back");
          for (int i = 0; i < 5; i++)
            filler_edge(fillers, 1'b0);
        end
        newest = row_value(row);

        if (with_reset) begin
          logic [7:0] checked [$];
          pass_now = load_pass(fillers[1], 16'hFFFF);
          if (fault == "membership" && fault_once("membership"))
            stored[row][8] = {stored[row][8][0] ^ 8'h40};
          reset_pulse(4 + below(3), fillers, 0, 1'b1);
          checked.push_back(row);
          verify_rows(checked);
          seen = row_value(row);
          for (int index = 0; index < 32; index++)
            if (newest[8 * index +: 8] != old_value[8 * index +: 8] && seen[8 * index +: 8] == old_value[8 * index +: 8])
              lost++;
          $display("round %0d row %02h: %0d bytes back to their old value after the reset", round, row, lost);
          verify_rows(fillers);
        end else begin
          logic [7:0] checked [$];
          settle();
          checked.push_back(row);
          verify_rows(checked);
        end
      end
    endtask

  endclass

  bench_procedures procedures = new();

  // DRIVE
  // The procedures run as one class call per clock edge, and the ports are written here in the
  // module. The simulator does not see what a class call reads and writes, and may move module
  // statements of the same process across it.
  task automatic drive();
    gpu_rst_n = reset_level;
    sw_flush = switch_flush_level;
    sw_start = switch_start_level;
    sw_slot = switch_slot_level;
    pass_driven = pass_now;
    render_driven = render_now;
    if (pass_now != null) begin
      cmp_valid = 1'b1;
      cmp_write = pass_now.write;
      cmp_rmw = pass_now.rmw;
      cmp_row = pass_now.row;
      cmp_lanes = pass_now.lanes;
      cmp_word = pass_now.word;
      cmp_wdata = pass_now.wdata;
      cmp_be = pass_now.be;
    end else if (hold_compute) begin
      cmp_valid = 1'b0;
      cmp_rmw = 1'b0;
      cmp_lanes = '0;
    end else begin
      cmp_valid = 1'b0;
      {cmp_write, cmp_rmw, cmp_row, cmp_lanes} = 26'(procedures.random32());
      cmp_word = {procedures.random32(), procedures.random32()};
      cmp_wdata = procedures.random512();
      cmp_be = {procedures.random32(), procedures.random32()};
    end
    if (render_now != null) begin
      rnd_valid = 1'b1;
      rnd_row = render_now.row;
      rnd_wdata = render_now.wdata;
      rnd_be = render_now.be;
    end else if (hold_render) begin
      rnd_valid = 1'b0;
    end else begin
      rnd_valid = 1'b0;
      rnd_row = 8'(procedures.random32());
      rnd_wdata = procedures.random256();
      rnd_be = procedures.random32();
    end
    pass_now = null;
    render_now = null;
  endtask

  // CYCLE
  // The offers made after a falling edge are driven a quarter period later and taken at the next
  // rising edge, and the outputs are checked at the falling edge after it.
  always @(posedge gpu_clk)
    procedures.at_edge();

  always @(negedge gpu_clk) begin
    procedures.at_cycle();
    #(period_ns / 4.0);
    drive();
  end

  always @(posedge gpu_clk) begin
    clock_edges <= clock_edges + 1;
    if (clock_edges > watchdog_cycles) begin
      $display("ERROR watchdog: run %s still going after %0d gpu_clk cycles", test_name, clock_edges);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // The design's assertions read the bank's registered reset, which holds an arbitrary value until
  // the first edge, so they stay off until reset has acted.
  initial begin
    $assertoff(0, dut);
    repeat (3) @(posedge gpu_clk);
    $asserton(0, dut);
  end

  // MAIN
  initial begin
    logic [7:0] none [$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "load";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%s", fault));
    trace = $test$plusargs("trace");
    if (fault == "watchdog")
      watchdog_cycles = 200;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    for (int row = 0; row < 256; row++)
      for (int index = 0; index < 32; index++) begin
        view[row][index] = {};
        stored[row][index] = {};
      end
    $display("run %s seed %0d%s", test_name, seed, (fault != "") ? {" fault ", fault} : "");
    case (test_name)
      "reset":         procedures.run_reset();
      "reset_traffic": procedures.run_reset_traffic();
      "pending_reset": procedures.run_pending_reset();
      default: begin
        procedures.start_run(1'b0, none);
        case (test_name)
          "load":     procedures.run_load();
          "store":    procedures.run_store();
          "render":   procedures.run_render();
          "switch":   procedures.run_switch();
          "flush_render": procedures.run_flush_render();
          "workload": procedures.run_workload();
          default:    procedures.fail($sformatf("unknown test %s", test_name));
        endcase
      end
    endcase
    procedures.settle();
    $display("edges %0d, passes %0d, loads checked %0d, render writes %0d (%0d retired), resets %0d", edge_count,
             passes_accepted, loads_checked, renders_accepted, renders_retired, resets_done);
    if (fault != "" && !fault_used && fault inside {"rsp_data", "rsp_cycle", "ret_region", "transpose",
        "reset_keep", "membership", "lane_pair", "held_lost", "beat_late", "ret_reset", "retire_edge", "script_afull"})
      procedures.fail($sformatf("fault %s was never applied", fault));
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
