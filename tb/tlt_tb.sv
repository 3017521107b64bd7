// Self-checking testbench of tlt_top, written from the specification.
module tlt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tlt_ref_model::*;

  // CLOCKS AND RESETS
  logic gpu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  // Both resets start high and fall before the first clock edge (see start_run).
  logic gpu_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  real  period_ns = 0.909;
  real  cfg_period_ns = 4.0;

  // PORTS
  logic          scan_en = 1'b0;
  logic [72:0]   scan_in = '0;
  logic [72:0]   scan_out;
  logic          rnd_valid = 1'b0;
  logic          rnd_slot = 1'b0;
  logic [4:0]    rnd_x = '0;
  logic [4:0]    rnd_y = '0;
  logic [1:0]    rnd_sample = '0;
  logic [255:0]  rnd_wdata = '0;
  logic [31:0]   rnd_be = '0;
  logic          rnd_ready;
  logic          cmp_valid = 1'b0;
  logic          cmp_write = 1'b0;
  logic          cmp_slot = 1'b0;
  logic [15:0]   cmp_lanes = '0;
  logic [79:0]   cmp_x = '0;
  logic [79:0]   cmp_y = '0;
  logic [31:0]   cmp_sample = '0;
  logic [47:0]   cmp_att = '0;
  logic [511:0]  cmp_wdata = '0;
  logic [63:0]   cmp_be = '0;
  logic [5:0]    cmp_tag = '0;
  logic          cmp_ready;
  logic          cmp_rvalid;
  logic [15:0]   cmp_rlanes;
  logic [5:0]    cmp_rtag;
  logic [511:0]  cmp_rdata;
  logic          cfg_req = 1'b0;
  logic          cfg_write = 1'b0;
  logic [7:0]    cfg_addr = '0;
  logic [31:0]   cfg_wdata = '0;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;

  tlt_top dut (
    .gpu_clk    (gpu_clk),
    .gpu_rst_n  (gpu_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rnd_valid  (rnd_valid),
    .rnd_slot   (rnd_slot),
    .rnd_x      (rnd_x),
    .rnd_y      (rnd_y),
    .rnd_sample (rnd_sample),
    .rnd_wdata  (rnd_wdata),
    .rnd_be     (rnd_be),
    .rnd_ready  (rnd_ready),
    .cmp_valid  (cmp_valid),
    .cmp_write  (cmp_write),
    .cmp_slot   (cmp_slot),
    .cmp_lanes  (cmp_lanes),
    .cmp_x      (cmp_x),
    .cmp_y      (cmp_y),
    .cmp_sample (cmp_sample),
    .cmp_att    (cmp_att),
    .cmp_wdata  (cmp_wdata),
    .cmp_be     (cmp_be),
    .cmp_tag    (cmp_tag),
    .cmp_ready  (cmp_ready),
    .cmp_rvalid (cmp_rvalid),
    .cmp_rlanes (cmp_rlanes),
    .cmp_rtag   (cmp_rtag),
    .cmp_rdata  (cmp_rdata),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  // REGISTER INDICES
  localparam logic [7:0] REG_ID       = 8'd0;
  localparam logic [7:0] REG_GEOMETRY = 8'd1;
  localparam logic [7:0] REG_LAYOUT   = 8'd2;
  localparam logic [7:0] REG_SWITCH   = 8'd3;
  localparam logic [7:0] REG_STATUS   = 8'd4;
  localparam logic [31:0] ID_VALUE    = 32'h544C5401;

  // TIMING RULES
  localparam int LATENCY_LIMIT = 7;       // conflict-free load with no barrier wait
  localparam int SWITCH_LIMIT  = 300;
  localparam int HOLD_START    = 20;      // cfg_req rise to both ports held, at most
  localparam int SWITCH_MIN    = 256;     // one transposer access a cycle for 128 rows, read and write
  localparam int BARRIER_SPAN  = 300;     // a render write may hold its region this long under load
  localparam int BEAT_TIMEOUT  = 3000;
  localparam int CFG_TIMEOUT   = 2000;    // cfg_clk cycles

  // TYPES
  typedef struct {
    int          id;
    int          gap;                    // idle cycles after the previous transfer
    int          not_before;             // earliest acceptance edge
    logic        slot;
    lane_t       pixel;
    logic [255:0] data;
    logic [31:0] be;
  } render_item_t;

  typedef struct {
    int          id;
    int          gap;
    int          not_before;
    logic        write;
    logic        slot;
    logic [15:0] lanes;
    lanes_t lane;
    logic [511:0] data;
    logic [63:0] be;
  } access_item_t;

  typedef struct {
    int          id;
    logic [5:0]  tag;
    logic [15:0] lanes;
    int          accept_edge;
    int          pass_index;
    int          pass_count;
    logic        clean;                  // conflict free, no barrier wait, remap stage free
    logic        exact;                  // and no free cycle can meet it either
    logic        first_in_line;
    logic [511:0] base;
    logic [63:0] base_known;
    logic [511:0] other;
    logic [63:0] other_ok;
    location_t [15:0] location;
  } beat_t;

  typedef struct {
    int   request_edge;
    logic slot;
    logic target;
  } switch_t;

  typedef struct {
    int          id;
    int          pass_index;
    int          edge_number;
    logic [15:0] lanes;
    logic [511:0] data;
  } seen_beat_t;

  // BENCH STATE
  string test_name = "";
  int    seed = 1;
  int    edge_count = 0;
  int    errors = 0;
  int    watchdog_cycles = 40000;
  logic  trace = 1'b0;
  string bench_fault = "";            // +bench_fault=NAME shifts one expected value, to see a check fail
  random_source source;
  memory_model model;

  render_item_t render_queue [$];
  access_item_t access_queue [$];
  render_item_t render_current;
  access_item_t access_current;
  logic  render_presenting = 1'b0;
  logic  access_presenting = 1'b0;
  logic  render_fire = 1'b0;
  logic  render_withdrawn = 1'b0;
  logic  access_withdrawn = 1'b0;
  int    withdraw_percent = 0;
  logic  access_fire = 1'b0;
  int    render_idle = 0;
  int    access_idle = 0;
  int    next_id = 1;
  logic [5:0] next_tag = 6'd0;
  int    accepted_edge [int];
  int    completed_edge [int];
  int    latency_of [int];
  beat_t expected_beats [$];
  logic  watched [int];               // loads whose beats directed cases inspect
  seen_beat_t seen_beats [$];

  int    region_last_render [32];
  int    last_render_edge = -100000;
  int    last_merge_store_edge = -100000;
  int    render_edges [$];
  int    stall_until = -1;
  logic  expect_render_error = 1'b0;
  int    render_accepted = 0;
  int    access_accepted = 0;
  int    loads_checked = 0;
  int    beats_checked = 0;

  switch_t switch_queue [$];
  logic  planned_planar [2];
  logic  in_gpu_reset = 1'b1;
  int    gpu_reset_cycles = 0;
  int    reset_judged_from = 3;      // falling edges into a reset before outputs are judged
  logic  gpu_ready_seen = 1'b0;
  logic  cfg_ack_seen = 1'b0;
  int    cfg_request_edge = 0;
  int    cfg_ack_edge = 0;
  int    gpu_release_edge = 0;
  realtime gpu_reset_time = 0.0;
  logic  cfg_ack_previous = 1'b0;
  logic  cfg_req_previous = 1'b0;
  int    cfg_reset_edges = 0;
  logic  cfg_in_reset = 1'b1;
  int    release_edges = -1;         // gpu_rst_n rise to both ports ready
  logic  release_held = 1'b0;        // a SWITCH write made after the reset may hold the ports

  int    max_clean_latency = 0;
  int    clean_loads = 0;

  // UTILITIES
  function automatic void fail(string message);
    errors++;
    $display("ERROR t=%0t edge=%0d test=%s: %s", $realtime, edge_count, test_name, message);
  endfunction

  function automatic logic fault(string name);
    return bench_fault == name;
  endfunction

  // CLOCK GENERATION
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("gpu_clk period %0.3f ns", period_ns);
    #0.2;
    forever #(period_ns / 2.0) gpu_clk = ~gpu_clk;
  end

  // cfg_clk starts off the gpu_clk grid so that the two never line up.
  localparam real CFG_START_NS = 1.37;
  real cfg_first_fall_ns;

  initial begin
    cfg_first_fall_ns = CFG_START_NS + cfg_period_ns / 2.0;
    #(CFG_START_NS);
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge gpu_clk) begin
    edge_count <= edge_count + 1;
    if (edge_count > watchdog_cycles) begin
      $display("ERROR watchdog: run %s still going after %0d gpu_clk cycles", test_name, edge_count);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // RENDER AND COMPUTE DRIVERS
  // Inputs change at the falling edge. A transfer is accepted at the next rising edge when valid and
  // the registered ready are both high now, so the model takes it with that edge's number.
  always @(negedge gpu_clk) begin
    check_outputs();

    // An offer that ready turned down may be withdrawn for a cycle and made again later.
    render_withdrawn = 1'b0;
    if (render_fire) begin
      render_presenting = 1'b0;
      render_idle = 0;
    end else if (!render_presenting)
      render_idle++;
    else if (withdraw_percent > 0 && source.below(100) < withdraw_percent) begin
      render_queue.push_front(render_current);
      render_presenting = 1'b0;
      render_withdrawn = 1'b1;
    end
    if (!render_presenting && !render_withdrawn && !in_gpu_reset && render_queue.size() > 0 &&
        render_idle >= render_queue[0].gap &&
        edge_count + 1 >= render_queue[0].not_before) begin
      render_current = render_queue.pop_front();
      render_presenting = 1'b1;
    end
    drive_render();

    access_withdrawn = 1'b0;
    if (access_fire) begin
      access_presenting = 1'b0;
      access_idle = 0;
    end else if (!access_presenting)
      access_idle++;
    else if (withdraw_percent > 0 && source.below(100) < withdraw_percent) begin
      access_queue.push_front(access_current);
      access_presenting = 1'b0;
      access_withdrawn = 1'b1;
    end
    if (!access_presenting && !access_withdrawn && !in_gpu_reset && access_queue.size() > 0 &&
        access_idle >= access_queue[0].gap &&
        edge_count + 1 >= access_queue[0].not_before) begin
      access_current = access_queue.pop_front();
      access_presenting = 1'b1;
      next_tag = next_tag + 6'd1;
    end
    drive_access();

    render_fire = rnd_valid && (rnd_ready === 1'b1);
    access_fire = cmp_valid && (cmp_ready === 1'b1);
    if (render_fire)
      accept_render(render_current, edge_count + 1);
    if (access_fire)
      accept_access(access_current, edge_count + 1);
  end

  // With valid low every other input carries noise, which the unit must ignore.
  function automatic void drive_render();
    logic [31:0] noise;
    rnd_valid = render_presenting;
    if (render_presenting) begin
      rnd_slot = render_current.slot;
      rnd_x = render_current.pixel.x;
      rnd_y = render_current.pixel.y;
      rnd_sample = render_current.pixel.sample;
      rnd_wdata = render_current.data;
      rnd_be = render_current.be;
    end else begin
      noise = source.next();
      {rnd_slot, rnd_x, rnd_y, rnd_sample} = noise[12:0];
      rnd_wdata = {8{noise}};
      rnd_be = source.next();
    end
  endfunction

  function automatic void drive_access();
    logic [31:0] noise;
    cmp_valid = access_presenting;
    if (access_presenting) begin
      cmp_write = access_current.write;
      cmp_slot = access_current.slot;
      cmp_lanes = access_current.lanes;
      for (int lane = 0; lane < 16; lane++) begin
        cmp_x[5 * lane +: 5] = access_current.lane[lane].x;
        cmp_y[5 * lane +: 5] = access_current.lane[lane].y;
        cmp_sample[2 * lane +: 2] = access_current.lane[lane].sample;
        cmp_att[3 * lane +: 3] = access_current.lane[lane].att;
      end
      cmp_wdata = access_current.data;
      cmp_be = access_current.be;
      cmp_tag = next_tag;
    end else begin
      noise = source.next();
      {cmp_write, cmp_slot, cmp_tag} = noise[7:0];
      cmp_lanes = noise[31:16];
      cmp_x = {source.next(), source.next(), noise[15:0]};
      cmp_y = {noise[15:0], source.next(), source.next()};
      cmp_sample = source.next();
      cmp_att = {noise[15:0], source.next()};
      cmp_wdata = {16{noise}};
      cmp_be = {source.next(), noise};
    end
  endfunction

  // LAYOUT SWITCHES IN THE MODEL
  // A switch flips the model once traffic is seen again after the earliest time it can end. A port
  // that accepts after the hold should have started and before that time did not hold.
  function automatic void settle_switches(int edge_number);
    while (switch_queue.size() > 0) begin
      if (edge_number <= switch_queue[0].request_edge + HOLD_START)
        return;
      if (edge_number < switch_queue[0].request_edge + SWITCH_MIN) begin
        fail($sformatf("transfer accepted %0d cycles after a SWITCH request, while the ports must be held",
                       edge_number - switch_queue[0].request_edge));
        void'(switch_queue.pop_front());
        return;
      end
      model.transpose(switch_queue[0].slot);
      void'(switch_queue.pop_front());
    end
  endfunction

  // ACCEPTANCE INTO THE MODEL
  function automatic void accept_render(render_item_t item, int edge_number);
    location_t location;
    settle_switches(edge_number);
    location = model.locate(item.slot, item.pixel);
    region_last_render[location.region] = edge_number;
    last_render_edge = edge_number;
    render_edges.push_back(edge_number);
    if (render_edges.size() > 512)
      void'(render_edges.pop_front());
    if (model.render_dropped(item.slot))
      expect_render_error = 1'b1;
    else
      model.apply_render(edge_number, item.slot, item.pixel, item.data, item.be);
    accepted_edge[item.id] = edge_number;
    render_accepted++;
    if (trace)
      $display("trace %0d render id %0d slot %0d bank %0d row %0d be %h", edge_number, item.id, item.slot, location.bank,
               location.row, item.be);
  endfunction

  function automatic void accept_access(access_item_t item, int edge_number);
    location_t location [16];
    location_t [15:0] packed_location;
    logic [15:0] passes [16];
    int pass_count;
    logic may_wait;
    settle_switches(edge_number);
    may_wait = 1'b0;
    for (int lane = 0; lane < 16; lane++) begin
      location[lane] = model.locate(item.slot, item.lane[lane]);
      packed_location[lane] = location[lane];
      if (item.lanes[lane] && edge_number - region_last_render[location[lane].region] <= BARRIER_SPAN)
        may_wait = 1'b1;
    end
    pass_count = model.plan_passes(location, item.lanes, passes);
    accepted_edge[item.id] = edge_number;
    access_accepted++;
    if (trace)
      $display("trace %0d %s id %0d slot %0d lanes %h passes %0d", edge_number, item.write ? "store" : "load", item.id,
               item.slot, item.lanes, pass_count);

    if (item.write) begin
      int window;
      for (int pass = 0; pass < pass_count; pass++)
        if (model.pass_needs_merge(location, passes[pass], item.be))
          last_merge_store_edge = edge_number;
      // Render writes accepted within the window after the store may land on either side of it.
      window = 0;
      if (pass_count > 1 || may_wait || edge_number <= stall_until) begin
        window = 2;
        if (edge_number <= stall_until)
          window += stall_until - edge_number;
        if (pass_count > 1)
          window += 4 * pass_count + 8 + (may_wait ? BARRIER_SPAN : 0);
      end
      for (int lane = 0; lane < 16; lane++)
        if (item.lanes[lane])
          model.apply_store(edge_number, window, location[lane], item.data[32 * lane +: 32], item.be[4 * lane +: 4]);
    end else begin
      beat_t beat;
      beat.id = item.id;
      beat.tag = cmp_tag;
      beat.accept_edge = edge_number;
      beat.pass_count = pass_count;
      beat.clean = (pass_count == 1) && !may_wait && (edge_number > stall_until);
      beat.exact = beat.clean && (edge_number - last_render_edge > BARRIER_SPAN) &&
                   (edge_number - last_merge_store_edge > 4);
      beat.first_in_line = (pass_count == 1) && (edge_number > stall_until);
      beat.location = packed_location;
      for (int lane = 0; lane < 16; lane++) begin
        logic [31:0] data;
        logic [3:0] data_known;
        logic [31:0] other;
        logic [3:0] other_ok;
        model.read_word(location[lane], data, data_known, other, other_ok);
        beat.base[32 * lane +: 32] = data;
        beat.base_known[4 * lane +: 4] = item.lanes[lane] ? data_known : 4'h0;
        beat.other[32 * lane +: 32] = other;
        beat.other_ok[4 * lane +: 4] = other_ok;
      end
      for (int pass = 0; pass < pass_count; pass++) begin
        beat.pass_index = pass;
        beat.lanes = passes[pass];
        expected_beats.push_back(beat);
      end
      if (pass_count == 0)
        completed_edge[item.id] = edge_number;
    end

    if (pass_count > 1 && edge_number + 4 * pass_count + 8 > stall_until)
      stall_until = edge_number + 4 * pass_count + 8;
    if (may_wait && edge_number + BARRIER_SPAN > stall_until)
      stall_until = edge_number + BARRIER_SPAN;
  endfunction

  // OUTPUT CHECKS
  function automatic void check_outputs();
    if (in_gpu_reset) begin
      gpu_reset_cycles++;
      if (gpu_reset_cycles >= reset_judged_from) begin
        if (rnd_ready !== 1'b0)
          fail($sformatf("rnd_ready is %b while gpu_clk is in reset", rnd_ready));
        if (cmp_ready !== 1'b0)
          fail($sformatf("cmp_ready is %b while gpu_clk is in reset", cmp_ready));
        if (cmp_rvalid !== 1'b0)
          fail($sformatf("cmp_rvalid is %b while gpu_clk is in reset", cmp_rvalid));
      end
      return;
    end
    if (!gpu_ready_seen) begin
      if (rnd_ready === 1'b1 && cmp_ready === 1'b1) begin
        gpu_ready_seen = 1'b1;
        check_release(edge_count - gpu_release_edge);
      end else if (edge_count - gpu_release_edge == 64 && !release_held)
        fail("ports not ready 64 edges after gpu_rst_n rose");
      return;
    end

    if ($isunknown(rnd_ready) || $isunknown(cmp_ready) || $isunknown(cmp_rvalid))
      fail($sformatf("unknown control output: rnd_ready %b cmp_ready %b cmp_rvalid %b", rnd_ready, cmp_ready, cmp_rvalid));

    if (cmp_rvalid === 1'b1)
      check_beat();

    if (expected_beats.size() > 0 && edge_count - expected_beats[0].accept_edge > BEAT_TIMEOUT) begin
      fail($sformatf("load id %0d accepted at edge %0d has not returned pass %0d", expected_beats[0].id,
                     expected_beats[0].accept_edge, expected_beats[0].pass_index));
      expected_beats.delete();
    end
  endfunction

  // The reset synchronizer releases on its second edge and the banks a cycle later, whatever state
  // the unit was in, so the ports come ready no earlier than the third edge, and after the same
  // number of edges every time.
  function automatic void check_release(input int edges);
    if (edges < 3)
      fail($sformatf("ports ready %0d edges after gpu_rst_n rose, before the banks can leave reset at the third", edges));
    if (release_held)
      return;
    if (edges > 8)
      fail($sformatf("ports ready %0d edges after gpu_rst_n rose (at most 8)", edges));
    if (release_edges < 0)
      release_edges = edges;
    else if (edges != release_edges)
      fail($sformatf("ports ready %0d edges after gpu_rst_n rose, against %0d after the first reset", edges,
                     release_edges));
  endfunction

  function automatic void check_beat();
    beat_t beat;
    int latency;
    int until_edge;
    if ($isunknown(cmp_rlanes) || $isunknown(cmp_rtag)) begin
      fail($sformatf("beat with unknown cmp_rlanes %h or cmp_rtag %h", cmp_rlanes, cmp_rtag));
      return;
    end
    if (expected_beats.size() == 0) begin
      fail($sformatf("unexpected beat: tag %0d lanes %h", cmp_rtag, cmp_rlanes));
      return;
    end
    beat = expected_beats.pop_front();
    beats_checked++;
    if (watched.exists(beat.id)) begin
      seen_beat_t seen;
      seen.id = beat.id;
      seen.pass_index = beat.pass_index;
      seen.edge_number = edge_count;
      seen.lanes = cmp_rlanes;
      seen.data = cmp_rdata;
      seen_beats.push_back(seen);
    end
    if (cmp_rtag !== beat.tag || cmp_rlanes !== beat.lanes)
      fail($sformatf("load id %0d pass %0d of %0d: beat tag %0d lanes %h, expected tag %0d lanes %h",
                     beat.id, beat.pass_index, beat.pass_count, cmp_rtag, cmp_rlanes, beat.tag, beat.lanes));
    latency = edge_count - beat.accept_edge;
    if (beat.pass_index == 0) begin
      latency_of[beat.id] = latency;
      if (latency < 6)
        fail($sformatf("load id %0d returned %0d cycles after acceptance, under the pipeline's 6", beat.id, latency));
      if (beat.clean) begin
        clean_loads++;
        if (latency > max_clean_latency)
          max_clean_latency = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("conflict-free load id %0d with no barrier wait took %0d cycles (limit %0d)",
                         beat.id, latency, LATENCY_LIMIT));
        if (beat.exact && latency != 6)
          fail($sformatf("load id %0d that meets no free cycle took %0d cycles, not 6", beat.id, latency));
      end
      // A load first in line that returns late has waited at the barrier, and rnd_ready was low
      // from the second edge after its acceptance until it left.
      if (beat.first_in_line && latency > LATENCY_LIMIT)
        foreach (render_edges[i])
          if (render_edges[i] >= beat.accept_edge + 3 && render_edges[i] <= edge_count - 7)
            fail($sformatf("render write accepted at edge %0d while load id %0d (accepted at %0d) waited at the barrier",
                           render_edges[i], beat.id, beat.accept_edge));
    end
    // A render write accepted after the load and at least three edges before the pass entered the
    // issue register (four edges before the beat) may or may not be seen.
    until_edge = edge_count - 7;
    for (int lane = 0; lane < 16; lane++) begin
      logic [31:0] got;
      got = cmp_rdata[32 * lane +: 32];
      if (!beat.lanes[lane]) begin
        if (got !== 32'h0)
          fail($sformatf("load id %0d lane %0d not in the beat reads %h, expected 0", beat.id, lane, got));
      end else if (!model.word_matches(got, beat.location[lane], beat.base[32 * lane +: 32], beat.base_known[4 * lane +: 4],
                                 beat.other[32 * lane +: 32], beat.other_ok[4 * lane +: 4],
                                 beat.accept_edge, until_edge))
        fail($sformatf("load id %0d lane %0d (bank %0d row %0d word %0d): got %h, expected %h (known bytes %b)",
                       beat.id, lane, beat.location[lane].bank, beat.location[lane].row, beat.location[lane].word,
                       got, beat.base[32 * lane +: 32], beat.base_known[4 * lane +: 4]));
      else
        for (int k = 0; k < 4; k++)
          if (!beat.base_known[4 * lane + k] && !model.byte_possible(beat.location[lane], k, got[8 * k +: 8]))
            fail($sformatf("load id %0d lane %0d (bank %0d row %0d word %0d): byte %0d reads %h, which it never held since the last switch",
                           beat.id, lane, beat.location[lane].bank, beat.location[lane].row, beat.location[lane].word,
                           k, got[8 * k +: 8]));
    end
    if (beat.pass_index == beat.pass_count - 1) begin
      completed_edge[beat.id] = edge_count;
      loads_checked++;
    end
  endfunction

  // REGISTER PORT
  int      cfg_ack_rise_edge = 0;
  realtime cfg_ack_rise_time = 0.0;

  always @(posedge cfg_ack) begin
    cfg_ack_rise_edge = edge_count;
    cfg_ack_rise_time = $realtime;
  end

  always @(negedge cfg_clk) begin
    if (!cfg_in_reset) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack is unknown");
      else if (cfg_ack && !cfg_ack_previous && !cfg_req_previous)
        fail("cfg_ack rose with no request");
    end else if (cfg_rst_n === 1'b0 && cfg_reset_edges >= 2 && cfg_ack !== 1'b0 && gpu_ready_seen)
      fail($sformatf("cfg_ack is %b while cfg_clk is in reset", cfg_ack));
    cfg_reset_edges = (cfg_rst_n === 1'b0) ? cfg_reset_edges + 1 : 0;
    cfg_ack_previous = (cfg_ack === 1'b1);
    cfg_req_previous = cfg_req;
  end

  // With at_once set the request rises in the current cfg_clk cycle rather than the next one.
  task automatic cfg_access(input logic write, input logic [7:0] index, input logic [31:0] data,
                            output logic [31:0] read_data, input logic at_once = 1'b0);
    int count;
    logic [31:0] first;
    if (!at_once)
      @(negedge cfg_clk);
    cfg_ack_seen = 1'b0;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = index;
    cfg_wdata = data;
    cfg_request_edge = edge_count;
    if (write && index == REG_SWITCH && planned_planar[data[0]] != data[1]) begin
      switch_t request;
      request.request_edge = edge_count;
      request.slot = data[0];
      request.target = data[1];
      switch_queue.push_back(request);
      planned_planar[data[0]] = data[1];
    end
    count = 0;
    do begin
      @(negedge cfg_clk);
      count++;
    end while (cfg_ack !== 1'b1 && count < CFG_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("register %0d %s: no cfg_ack", index, write ? "write" : "read"));
      read_data = 'x;
    end else begin
      read_data = cfg_rdata;
      first = cfg_rdata;
      cfg_ack_edge = edge_count;
      cfg_ack_seen = 1'b1;
      if (write && index == REG_STATUS && data[0])
        expect_render_error = 1'b0;
      if (write && index == REG_GEOMETRY) begin
        model.geometry[0] = data[1:0];
        model.geometry[1] = data[3:2];
      end
    end
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'hxx;
    cfg_wdata = 32'hxxxxxxxx;
    count = 0;
    while (cfg_ack === 1'b1 && count < CFG_TIMEOUT) begin
      if (!write && cfg_rdata !== first)
        fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", first, cfg_rdata));
      @(negedge cfg_clk);
      count++;
    end
    if (cfg_ack !== 1'b0)
      fail($sformatf("register %0d: cfg_ack did not fall after cfg_req fell", index));
  endtask

  task automatic cfg_write_register(input logic [7:0] index, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, index, data, unused);
  endtask

  task automatic cfg_read_register(input logic [7:0] index, output logic [31:0] data);
    cfg_access(1'b0, index, 32'h0, data);
  endtask

  task automatic expect_register(input logic [7:0] index, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    cfg_read_register(index, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %0d reads %h, expected %h under mask %h", what, index, data, expected, mask));
  endtask

  // RESETS
  function automatic void drop_traffic();
    render_queue.delete();
    access_queue.delete();
    render_presenting = 1'b0;
    access_presenting = 1'b0;
    render_fire = 1'b0;
    access_fire = 1'b0;
    rnd_valid = 1'b0;
    cmp_valid = 1'b0;
    expected_beats.delete();
    switch_queue.delete();
    planned_planar[0] = 1'b0;
    planned_planar[1] = 1'b0;
    for (int region = 0; region < 32; region++)
      region_last_render[region] = -100000;
    stall_until = -1;
    last_render_edge = -100000;
    last_merge_store_edge = -100000;
    render_edges.delete();
    expect_render_error = 1'b0;
  endfunction

  // Asserts gpu_rst_n a quarter period after a falling edge and forgets whatever the reset may lose. An
  // offer stays up for the next edge, whose transfer the reset must drop. A switch cut short leaves
  // its slot undefined.
  task automatic gpu_reset_pulse(input int cycles);
    logic render_offer;
    logic access_offer;
    location_t location;
    @(negedge gpu_clk);
    #(period_ns / 4.0);
    for (int i = 0; i < switch_queue.size(); i++)
      if (edge_count > switch_queue[i].request_edge)
        model.forget_slot(switch_queue[i].slot);
    if (render_presenting) begin
      location = model.locate(render_current.slot, render_current.pixel);
      model.forget_row(location.row, location.bank);
    end
    if (access_presenting && access_current.write)
      for (int lane = 0; lane < 16; lane++) begin
        location = model.locate(access_current.slot, access_current.lane[lane]);
        model.forget_row(location.row, location.bank);
      end
    render_offer = rnd_valid;
    access_offer = cmp_valid;
    gpu_rst_n = 1'b0;
    gpu_reset_time = $realtime;
    in_gpu_reset = 1'b1;
    gpu_ready_seen = 1'b0;
    gpu_reset_cycles = 0;
    reset_judged_from = 1;
    drop_traffic();
    rnd_valid = render_offer;
    cmp_valid = access_offer;
    model.gpu_reset();
    repeat (cycles) @(negedge gpu_clk);
    gpu_rst_n = 1'b1;
    in_gpu_reset = 1'b0;
    gpu_release_edge = edge_count;
  endtask

  task automatic wait_ready();
    while (!gpu_ready_seen)
      @(negedge gpu_clk);
  endtask

  // The asynchronous resets act on their falling edge. In a gate-level simulation every register
  // starts at an arbitrary value, so both resets fall 50 ps into the run, ahead of the first clock
  // edge, and every reset synchronizer is cleared before anything is judged. A bank takes its reset
  // through a register of its own, one edge later, so the design's assertions stay off until the
  // reset has been held for some edges.
  task automatic start_run();
    $assertoff(0, dut);
    model.clear_all();
    drop_traffic();
    #0.05;
    gpu_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_gpu_reset = 1'b1;
    cfg_in_reset = 1'b1;
    repeat (6) @(negedge cfg_clk);
    $asserton(0, dut);
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;
    @(negedge gpu_clk);
    gpu_rst_n = 1'b1;
    in_gpu_reset = 1'b0;
    gpu_release_edge = edge_count;
    wait_ready();
  endtask

  // WAITING
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge gpu_clk);
  endtask

  task automatic wait_accepted(input int id);
    while (!accepted_edge.exists(id))
      @(negedge gpu_clk);
  endtask

  task automatic wait_completed(input int id);
    while (!completed_edge.exists(id))
      @(negedge gpu_clk);
  endtask

  task automatic wait_quiet();
    while (render_queue.size() > 0 || access_queue.size() > 0 || render_presenting || access_presenting ||
           expected_beats.size() > 0)
      @(negedge gpu_clk);
    wait_cycles(2);
  endtask

  // Return of a load with no latency bound
  task automatic wait_completed_within(input int id, input int limit, input string what);
    int start;
    start = edge_count;
    while (!completed_edge.exists(id) && edge_count - start < limit)
      @(negedge gpu_clk);
    if (!completed_edge.exists(id))
      fail($sformatf("%s: load id %0d has not returned %0d cycles on", what, id, limit));
  endtask

  // Until the bench's conservative window after barrier waits and replays has passed, so that the
  // next loads count as conflict free.
  task automatic wait_unstalled();
    while (edge_count <= stall_until)
      @(negedge gpu_clk);
  endtask

  // BEATS OF DIRECTED CASES
  function automatic logic find_beat(input int id, input int pass_index, output seen_beat_t found);
    foreach (seen_beats[i])
      if (seen_beats[i].id == id && seen_beats[i].pass_index == pass_index) begin
        found = seen_beats[i];
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // Order of a render write accepted at edge j against a load pass of an access accepted at edge a
  // whose beat left at edge r, so that the pass entered the issue register at r - 4.
  localparam int RENDER_UNDER = 0;
  localparam int RENDER_NEWER = 1;
  localparam int RENDER_FREE  = 2;

  function automatic int render_order(input int j, input int a, input int r);
    if (j <= a)
      return RENDER_UNDER;
    if (j >= r - 4 - 2)
      return RENDER_NEWER;
    return RENDER_FREE;
  endfunction

  // A word that a render write replaced whole reads either value whole, as the order allows.
  function automatic void check_render_word(input string what, input logic [31:0] got, input logic [31:0] earlier,
                                            input logic [31:0] after, input int order);
    if (got === after && order != RENDER_NEWER)
      return;
    if (got === earlier && order != RENDER_UNDER)
      return;
    fail($sformatf("%s: read %h, expected %s", what, got,
                   order == RENDER_UNDER ? $sformatf("the write's %h", after) :
                   order == RENDER_NEWER ? $sformatf("the value from before the write, %h", earlier) :
                   $sformatf("%h or %h whole", earlier, after)));
  endfunction

  // TRAFFIC BUILDERS
  function automatic int push_render(input logic slot, input lane_t pixel, input logic [255:0] data,
                                     input logic [31:0] be, input int gap = 0, input int not_before = 0);
    render_item_t item;
    item.id = next_id++;
    item.gap = gap;
    item.not_before = not_before;
    item.slot = slot;
    item.pixel = pixel;
    item.data = data;
    item.be = be;
    render_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int push_access(input logic write, input logic slot, input logic [15:0] lanes,
                                     input lanes_t lane, input logic [511:0] data = '0,
                                     input logic [63:0] be = '0, input int gap = 0, input int not_before = 0);
    access_item_t item;
    item.id = next_id++;
    item.gap = gap;
    item.not_before = not_before;
    item.write = write;
    item.slot = slot;
    item.lanes = lanes;
    item.lane = lane;
    item.data = write ? data : source.bits512();
    item.be = write ? be : random_be64();
    access_queue.push_back(item);
    return item.id;
  endfunction

  function automatic lane_t pixel_at(input logic slot, input logic [9:0] p, input logic [2:0] att = 3'd0);
    return model.lane_at(slot, p, att, source);
  endfunction

  function automatic lane_t lane_for(input logic slot, input int block, input int row, input int word, input int bank);
    return model.lane_for(slot, planned_planar[slot], block, row, word, bank, source);
  endfunction

  function automatic lanes_t random_lanes(input logic slot, input int first_block, input int blocks, input int rows);
    return model.random_lanes(slot, planned_planar[slot], first_block, blocks, rows, source);
  endfunction

  function automatic logic [31:0] partial_be32();
    logic [31:0] be;
    be = source.next();
    be[source.below(32)] = 1'b0;
    return be;
  endfunction

  function automatic logic [63:0] random_be64();
    return {source.next(), source.next()};
  endfunction

  // Render byte enables: whole row, random bytes, whole quarters on or off, one partial quarter, or
  // one attachment.
  function automatic logic [31:0] render_be();
    logic [31:0] be;
    logic [31:0] noise;
    noise = source.next();
    case (source.below(5))
      0: be = '1;
      1: be = noise;
      2: for (int quarter = 0; quarter < 4; quarter++)
        be[8 * quarter +: 8] = noise[quarter] ? 8'hFF : 8'h00;
      3: begin
        be = {{8{noise[3]}}, {8{noise[2]}}, {8{noise[1]}}, {8{noise[0]}}};
        be[8 * noise[5:4] +: 8] = noise[15:8];
      end
      default: be = 32'hF << (4 * noise[2:0]);
    endcase
    return be;
  endfunction

  // Store byte enables per lane: whole word, random bytes or none.
  function automatic logic [63:0] store_be64();
    logic [63:0] be;
    for (int lane = 0; lane < 16; lane++)
      case (source.below(10))
        0, 1: be[4 * lane +: 4] = 4'h0;
        2, 3, 4: be[4 * lane +: 4] = 4'(source.next());
        default: be[4 * lane +: 4] = 4'hF;
      endcase
    return be;
  endfunction

  // Conflict-free group for whichever layout the slot will have when it is accepted.
  function automatic lanes_t word_group(input logic slot, input int block, input int row, input int quarter);
    if (planned_planar[slot])
      return model.planar_group(slot, block, quarter, row, source);
    return model.pixel_group(slot, block, row, quarter, source);
  endfunction

  // Other full-rate shapes: 4x4 (shape 1) or 2x8 (shape 2) pixels of one attachment in the planar
  // layout, 4 pixels with 4 attachments (shape 1) or 2 pixels with 8 (shape 2) in the pixel layout.
  // Index picks the group inside the block row or block; fixed is the attachment or the pixel row.
  function automatic lanes_t shaped_group(input logic slot, input int block, input int shape, input int index,
                                          input int fixed);
    lanes_t lane;
    for (int l = 0; l < 16; l++) begin
      int x;
      int other;
      if (shape == 1) begin
        x = 4 * (index % 2) + l % 4;
        other = 4 * ((index / 2) % 2) + l / 4;
      end else begin
        x = 2 * (index % 4) + l % 2;
        other = l / 2;
      end
      if (planned_planar[slot])
        lane[l] = pixel_at(slot, {block[3:0], other[2:0], x[2:0]}, fixed[2:0]);
      else
        lane[l] = pixel_at(slot, {block[3:0], fixed[2:0], x[2:0]}, other[2:0]);
    end
    return lane;
  endfunction

  // The lanes of an access in another order.
  function automatic lanes_t shuffle(input lanes_t lane);
    for (int l = 15; l > 0; l--) begin
      int other;
      lane_t held;
      other = source.below(l + 1);
      held = lane[l];
      lane[l] = lane[other];
      lane[other] = held;
    end
    return lane;
  endfunction

  function automatic int push_load_group(input logic slot, input int block, input int row, input int quarter,
                                         input int gap = 0, input int not_before = 0);
    return push_access(1'b0, slot, 16'hFFFF, word_group(slot, block, row, quarter), '0, '0, gap, not_before);
  endfunction

  function automatic int push_store_group(input logic slot, input int block, input int row, input int quarter,
                                          input logic [63:0] be = '1, input int gap = 0, input int not_before = 0);
    return push_access(1'b1, slot, 16'hFFFF, word_group(slot, block, row, quarter), source.bits512(), be, gap, not_before);
  endfunction

  // Reads every word of the blocks with conflict-free loads.
  task automatic push_check_blocks(input logic slot, input int first_block, input int blocks, input int gap = 0);
    for (int block = first_block; block < first_block + blocks; block++)
      for (int row = 0; row < 8; row++)
        for (int quarter = 0; quarter < 4; quarter++)
          void'(push_load_group(slot, block, row, quarter, gap));
  endtask

  // Writes every pixel-sample of the blocks with full render writes.
  task automatic push_fill_blocks(input logic slot, input int first_block, input int blocks, input int gap = 0);
    for (int block = first_block; block < first_block + blocks; block++)
      for (int i = 0; i < 64; i++)
        void'(push_render(slot, pixel_at(slot, {block[3:0], i[5:0]}), source.bits256(), 32'hFFFFFFFF, gap));
  endtask

  // LAYOUT SWITCH
  // Requests the switch once earlier compute accesses are accepted, and presents a conflict-free load
  // of the slot as soon as cfg_ack rises. The cycles from the request to that load's acceptance are
  // the switch time.
  task automatic switch_with_load(input logic slot, input logic target, output int cycles);
    int load_id;
    int request_edge;
    while (access_queue.size() > 0 || access_presenting)
      @(negedge gpu_clk);
    cfg_ack_seen = 1'b0;
    fork
      cfg_write_register(REG_SWITCH, {30'd0, target, slot});
      begin
        while (!cfg_ack_seen)
          @(negedge gpu_clk);
        request_edge = cfg_request_edge;
        load_id = push_load_group(slot, 0, 0, 0);
        wait_accepted(load_id);
      end
    join
    cycles = accepted_edge[load_id] - request_edge;
    wait_completed(load_id);
  endtask

  task automatic wait_switch_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      cfg_read_register(REG_STATUS, status);
      polls++;
    end while (status[1] === 1'b1 && polls < 400);
    if (status[1] !== 1'b0)
      fail("STATUS.busy did not clear");
  endtask

  task automatic set_geometry(input logic [1:0] slot0, input logic [1:0] slot1);
    wait_quiet();
    cfg_write_register(REG_GEOMETRY, {28'd0, slot1, slot0});
  endtask

  // FIGURES
  task automatic report_latency();
    if (clean_loads == 0)
      fail("no conflict-free load without a barrier wait was measured");
    $display("FIGURE load_latency_cycles %0d", max_clean_latency);
    $display("conflict-free loads measured: %0d", clean_loads);
  endtask

  // WORKLOAD
  // Render fills while compute stores and loads, a switch to planar, a full-rate load window, mixed
  // traffic in the planar layout, and the switch back.
  task automatic run_workload();
    int cycles_to_planar;
    int cycles_to_pixel;
    int first_id;
    int last_id;
    int span;
    int bits_per_cycle;
    int backlog_worst;

    push_fill_blocks(1'b1, 0, 8);
    push_fill_blocks(1'b0, 4, 2);
    for (int block = 0; block < 2; block++)
      for (int row = 0; row < 8; row++)
        for (int quarter = 0; quarter < 4; quarter++)
          void'(push_store_group(1'b0, block, row, quarter));
    for (int i = 0; i < 96; i++)
      if (i % 4 == 3)
        void'(push_store_group(1'b0, 2, source.below(8), source.below(4), random_be64()));
      else
        void'(push_load_group(1'b0, source.below(2), source.below(8), source.below(4)));
    push_check_blocks(1'b0, 2, 1);
    wait_quiet();

    // Partial render writes are the last before the switch, and slot 0 keeps rendering through it.
    for (int i = 0; i < 8; i++)
      void'(push_render(1'b1, pixel_at(1'b1, {i[3:0], 3'd0, i[2:0]}), source.bits256(), partial_be32()));
    for (int i = 0; i < 64; i++)
      void'(push_render(1'b0, pixel_at(1'b0, {4'd6, i[5:0]}), source.bits256(), 32'hFFFFFFFF));
    wait_accepted(next_id - 60);
    switch_with_load(1'b1, 1'b1, cycles_to_planar);
    $display("switch to planar: %0d cycles", cycles_to_planar);
    wait_quiet();

    // Full-rate window: one conflict-free load a cycle with no render write waiting.
    first_id = next_id;
    push_check_blocks(1'b1, 0, 8);
    last_id = next_id - 1;
    wait_completed(last_id);
    span = completed_edge[last_id] - completed_edge[first_id] + 1;
    bits_per_cycle = (512 * (last_id - first_id + 1)) / span;
    $display("FIGURE window_start_ns %0d", int'(real'(completed_edge[first_id]) * period_ns));
    $display("FIGURE window_end_ns %0d", int'(real'(completed_edge[last_id]) * period_ns));

    // Mixed traffic: render to slot 0, stores and loads to slot 1 in the planar layout.
    for (int i = 0; i < 192; i++)
      void'(push_render(1'b0, pixel_at(1'b0, {2'b01, i[7:0]}), source.bits256(), render_be()));
    for (int block = 8; block < 10; block++)
      for (int row = 0; row < 8; row++)
        for (int quarter = 0; quarter < 4; quarter++)
          void'(push_store_group(1'b1, block, row, quarter));
    push_check_blocks(1'b1, 8, 2);
    push_check_blocks(1'b1, 0, 4);
    wait_accepted(next_id - 64);
    for (int i = 0; i < 48; i++)
      void'(push_render(1'b0, pixel_at(1'b0, {4'd7, i[5:0]}), source.bits256(), '1));
    switch_with_load(1'b1, 1'b0, cycles_to_pixel);
    $display("switch to pixel: %0d cycles", cycles_to_pixel);

    push_check_blocks(1'b1, 0, 2);
    push_check_blocks(1'b1, 8, 2);
    push_check_blocks(1'b0, 4, 4, 0);
    wait_quiet();

    if (cycles_to_pixel > cycles_to_planar)
      cycles_to_planar = cycles_to_pixel;
    if (cycles_to_planar > SWITCH_LIMIT)
      fail($sformatf("layout switch took %0d cycles (limit %0d)", cycles_to_planar, SWITCH_LIMIT));
    if (bits_per_cycle < 512)
      fail($sformatf("conflict-free loads returned %0d bits a cycle (need 512)", bits_per_cycle));
    report_latency();

    // The switch figure also covers switches behind a render backlog.
    run_switch_backlog(backlog_worst);
    if (backlog_worst > cycles_to_planar)
      cycles_to_planar = backlog_worst;
    $display("FIGURE switch_cycles %0d", cycles_to_planar);
    $display("FIGURE compute_bits_per_cycle %0d", bits_per_cycle);
  endtask

  // CONFLICTS AND REPLAY
  task automatic conflict_patterns(input logic slot);
    lanes_t lane;
    logic [511:0] data;

    // One bank, sixteen rows: sixteen beats.
    for (int l = 0; l < 16; l++)
      lane[l] = lane_for(slot, l / 8, l % 8, source.below(8), 3);
    void'(push_access(1'b0, slot, 16'hFFFF, lane));

    // Two rows in every bank: two beats.
    for (int l = 0; l < 16; l++)
      lane[l] = lane_for(slot, 1, l / 8, source.below(8), l % 8);
    void'(push_access(1'b0, slot, 16'hFFFF, lane));

    // Every lane on one word: one beat, every lane gets the word.
    for (int l = 0; l < 16; l++)
      lane[l] = lane_for(slot, 2, 5, 6, 1);
    void'(push_access(1'b0, slot, 16'hFFFF, lane));

    // Two lanes on one word, the rest conflict free.
    lane = word_group(slot, 3, 2, 1);
    lane[5] = lane[0];
    lane[13] = lane[0];
    void'(push_access(1'b0, slot, 16'hFFFF, lane));

    // No lane, one lane, and a sparse mask.
    void'(push_access(1'b0, slot, 16'h0000, word_group(slot, 0, 0, 0)));
    void'(push_access(1'b0, slot, 16'h8000, word_group(slot, 0, 1, 2)));
    void'(push_access(1'b0, slot, 16'h0000, random_lanes(slot, 0, 4, 8), source.bits512(), '1));
    void'(push_access(1'b0, slot, 16'hA5C3, random_lanes(slot, 0, 4, 2)));

    // The lowest pending lane of a bank picks the row; later lanes on that row go with it.
    for (int l = 0; l < 16; l++)
      lane[l] = lane_for(slot, 2, (l % 3 == 0) ? 4 : 1, l % 8, 6);
    void'(push_access(1'b0, slot, 16'hFFFF, lane));

    // Random loads, back to back.
    for (int i = 0; i < 40; i++)
      void'(push_access(1'b0, slot, 16'(source.next()), random_lanes(slot, 0, 4, 1 + source.below(8))));

    // Conflicting stores, two lanes on one word with the higher lane winning per byte.
    for (int i = 0; i < 24; i++) begin
      lane = random_lanes(slot, 0, 4, 1 + source.below(4));
      if (i % 2 == 0)
        lane[source.below(16)] = lane[source.below(16)];
      void'(push_access(1'b1, slot, 16'(source.next()), lane, source.bits512(), store_be64()));
    end
    for (int l = 0; l < 16; l++)
      lane[l] = lane_for(slot, 3, 7, 2, 4);
    data = source.bits512();
    void'(push_access(1'b1, slot, 16'hFFFF, lane, data, 64'h8421_8421_0F0F_F00F));

    // Loads, stores and conflicts mixed with no gap.
    for (int i = 0; i < 40; i++) begin
      case (source.below(4))
        0: void'(push_load_group(slot, source.below(4), source.below(8), source.below(4)));
        1: void'(push_access(1'b0, slot, 16'(source.next()), random_lanes(slot, 0, 4, 8)));
        2: void'(push_access(1'b1, slot, 16'(source.next()), random_lanes(slot, 0, 4, 3), source.bits512(), store_be64()));
        default: void'(push_store_group(slot, source.below(4), source.below(8), source.below(4)));
      endcase
    end
    push_check_blocks(slot, 0, 4);
    wait_quiet();
  endtask

  task automatic run_conflict();
    push_fill_blocks(1'b0, 0, 4);
    wait_quiet();
    withdraw_percent = 20;
    conflict_patterns(1'b0);
    cfg_write_register(REG_SWITCH, 32'h2);
    wait_switch_idle();
    conflict_patterns(1'b0);
  endtask

  // PROTOCOL-MODEL CASES
  // Transfers planned for given edges must be accepted there, or the case tests something else.
  function automatic void expect_edge(input string what, input int id, input int planned);
    if (!accepted_edge.exists(id) || accepted_edge[id] != planned)
      fail($sformatf("%s: accepted at edge %0d, planned for %0d", what, accepted_edge.exists(id) ? accepted_edge[id] : -1,
                     planned));
  endfunction

  // W1 partial, L2, L3 and W4 whole on one word at consecutive edges. L2 waits at the barrier for W1
  // and L3 queues behind it, so W4, accepted before rnd_ready falls, may land on either side of L3.
  task automatic queued_load_case();
    lane_t pixel;
    lanes_t lane;
    logic [255:0] first_data;
    logic [255:0] last_data;
    logic [31:0] earlier;
    logic [31:0] unused;
    logic [3:0] known;
    logic [3:0] unused_ok;
    int start;
    int first_write;
    int last_write;
    int load_id [2];
    seen_beat_t beat;

    wait_quiet();
    wait_cycles(16);
    pixel = pixel_at(1'b0, 10'd0);
    for (int l = 0; l < 16; l++)
      lane[l] = pixel;
    model.read_word(model.locate(1'b0, pixel), earlier, known, unused, unused_ok);
    first_data = source.bits256();
    last_data = source.bits256();
    start = edge_count + 4;
    first_write = push_render(1'b0, pixel, first_data, 32'h0000_000F, 0, start);
    load_id[0] = push_access(1'b0, 1'b0, 16'h0001, lane, '0, '0, 0, start + 1);
    load_id[1] = push_access(1'b0, 1'b0, 16'h0001, lane, '0, '0, 0, start + 2);
    last_write = push_render(1'b0, pixel, last_data, '1, 0, start + 3);
    watched[load_id[0]] = 1'b1;
    watched[load_id[1]] = 1'b1;
    wait_completed_within(load_id[1], BARRIER_SPAN, "PM-1 L3");
    wait_quiet();
    expect_edge("PM-1 W1", first_write, start);
    expect_edge("PM-1 L2", load_id[0], start + 1);
    expect_edge("PM-1 L3", load_id[1], start + 2);
    expect_edge("PM-1 W4", last_write, start + 3);
    for (int i = 0; i < 2; i++)
      if (!find_beat(load_id[i], 0, beat))
        fail($sformatf("PM-1: no beat of L%0d", i + 2));
      else begin
        logic [31:0] got;
        string seen;
        got = beat.data[31:0];
        // W1 lies under both loads, and W4's order against each comes from its own pass.
        if (got !== first_data[31:0])
          check_render_word($sformatf("PM-1 L%0d against W4", i + 2), got, first_data[31:0], last_data[31:0],
                            render_order(accepted_edge[last_write], accepted_edge[load_id[i]], beat.edge_number));
        seen = (got === first_data[31:0]) ? "W1" : (got === last_data[31:0]) ? "W4" : "neither";
        $display("PM-1: L%0d returned after %0d cycles with %s", i + 2, beat.edge_number - accepted_edge[load_id[i]], seen);
      end
    if (known == 4'hF && earlier === first_data[31:0])
      fail("PM-1: W1 does not change the word");
  endtask

  // One load of sixteen rows of bank 0, one pass each, and whole render writes to those rows, one an
  // edge from the second edge after the load. Later passes can wait at the barrier for writes
  // accepted after the load, and each beat carries the old or the new row whole, by each pass's own
  // issue edge.
  task automatic late_wait_case();
    lanes_t lane;
    logic [255:0] data [16];
    logic [31:0] earlier [16];
    logic [31:0] unused;
    logic [3:0] known;
    logic [3:0] unused_ok;
    int render_id [16];
    int start;
    int load_id;
    int seen_new;
    string edges;
    seen_beat_t beat;

    wait_quiet();
    wait_cycles(16);
    for (int l = 0; l < 16; l++) begin
      lane[l] = lane_for(1'b0, l / 8, l % 8, source.below(8), 0);
      model.read_word(model.locate(1'b0, lane[l]), earlier[l], known, unused, unused_ok);
      if (known != 4'hF)
        fail($sformatf("PM-2: lane %0d reads a word the bench does not know", l));
      data[l] = source.bits256();
    end
    start = edge_count + 4;
    load_id = push_access(1'b0, 1'b0, 16'hFFFF, lane, '0, '0, 0, start);
    watched[load_id] = 1'b1;
    for (int l = 0; l < 16; l++)
      render_id[l] = push_render(1'b0, pixel_at(1'b0, {4'(l / 8), 3'(l % 8), 3'd0}), data[l], '1, 0,
                                 l == 0 ? start + 2 : 0);
    wait_completed_within(load_id, BARRIER_SPAN, "PM-2 load");
    wait_quiet();
    expect_edge("PM-2 load", load_id, start);
    expect_edge("PM-2 first render write", render_id[0], start + 2);
    seen_new = 0;
    edges = "";
    for (int pass = 0; pass < 16; pass++)
      if (!find_beat(load_id, pass, beat))
        fail($sformatf("PM-2: no beat for pass %0d", pass));
      else if (beat.lanes !== 16'(1 << pass))
        fail($sformatf("PM-2: pass %0d carries lanes %h", pass, beat.lanes));
      else begin
        logic [31:0] got;
        got = beat.data[32 * pass +: 32];
        check_render_word($sformatf("PM-2 pass %0d (render write at edge %0d, beat at %0d)", pass,
                                    accepted_edge[render_id[pass]], beat.edge_number),
                          got, earlier[pass], data[pass][32 * lane[pass].att +: 32],
                          render_order(accepted_edge[render_id[pass]], start, beat.edge_number));
        if (got === data[pass][32 * lane[pass].att +: 32])
          seen_new++;
        edges = {edges, $sformatf(" %0d", beat.edge_number - start)};
      end
    $display("PM-2: beats at%s cycles after acceptance, %0d of 16 with the new row", edges, seen_new);
  endtask

  // A render write and a whole-quarter store to one region at the same edge, and a conflict-free load
  // of another region two edges later. The store waits for the write, and the load queued behind it
  // is outside the latency bound but must return the right data.
  task automatic queued_behind_store_case();
    lane_t pixel;
    int start;
    int render_id;
    int store_id;
    int load_id;

    wait_quiet();
    wait_cycles(16);
    start = edge_count + 4;
    pixel = pixel_at(1'b0, {4'd5, 3'd4, 3'd1});
    render_id = push_render(1'b0, pixel, source.bits256(), 32'h0F0F_0F0F, 0, start);
    store_id = push_store_group(1'b0, 5, 4, 1, '1, 0, start);
    load_id = push_load_group(1'b0, 0, 3, 2, 0, start + 2);
    wait_completed_within(load_id, BARRIER_SPAN, "PM-3 load");
    expect_edge("PM-3 render write", render_id, start);
    expect_edge("PM-3 store", store_id, start);
    expect_edge("PM-3 load", load_id, start + 2);
    if (completed_edge.exists(load_id))
      $display("PM-3: load behind the waiting store returned after %0d cycles", latency_of[load_id]);
    for (int quarter = 0; quarter < 4; quarter++)
      void'(push_load_group(1'b0, 5, 4, quarter));
    wait_quiet();
  endtask

  // BARRIER ORDERING
  task automatic run_barrier();
    int id;
    int load_id;
    int render_id;
    int start;
    lane_t pixel;

    push_fill_blocks(1'b0, 0, 2);
    push_fill_blocks(1'b0, 5, 1);
    push_fill_blocks(1'b1, 3, 1);
    wait_quiet();

    // Protocol-model findings PM-1 to PM-3.
    queued_load_case();
    late_wait_case();
    queued_behind_store_case();

    // Loads behind a continuous render stream to their region must not starve.
    for (int i = 0; i < 160; i++)
      void'(push_render(1'b0, pixel_at(1'b0, {4'd0, 3'd0, i[2:0]}), source.bits256(), '1));
    id = next_id - 120;
    wait_accepted(id);
    for (int i = 0; i < 4; i++) begin
      load_id = push_load_group(1'b0, 0, 0, i % 4);
      wait_completed(load_id);
      if (completed_edge[load_id] - accepted_edge[load_id] > 100)
        fail($sformatf("load behind a render stream took %0d cycles", completed_edge[load_id] - accepted_edge[load_id]));
      wait_cycles(10);
    end
    wait_quiet();

    // A render write and a load of its word in the same cycle and up to three cycles apart either way
    // (offset = load edge less render edge).
    for (int offset = -3; offset <= 3; offset++) begin
      wait_quiet();
      start = edge_count + 4;
      pixel = pixel_at(1'b0, {4'd1, 3'd2, 3'd5});
      render_id = push_render(1'b0, pixel, source.bits256(), '1, 0, start + (offset < 0 ? -offset : 0));
      load_id = push_load_group(1'b0, 1, 2, offset & 3, 0, start + (offset > 0 ? offset : 0));
      wait_completed(load_id);
      wait_accepted(render_id);
      if (accepted_edge[load_id] - accepted_edge[render_id] != offset)
        fail($sformatf("render and load meant %0d cycles apart were accepted at %0d and %0d", offset,
                       accepted_edge[render_id], accepted_edge[load_id]));
    end

    // A load waiting on region 5 while more writes to region 5 arrive right behind it.
    wait_quiet();
    start = edge_count + 4;
    pixel = pixel_at(1'b0, {4'd5, 3'd3, 3'd2});
    void'(push_render(1'b0, pixel, source.bits256(), 32'h0000_00F3, 0, start));
    load_id = push_load_group(1'b0, 5, 3, 0, 0, start + 1);
    void'(push_render(1'b0, pixel, source.bits256(), 32'h0000_0031, 0, start + 2));
    void'(push_render(1'b0, pixel, source.bits256(), 32'h0000_0011));
    for (int i = 0; i < 24; i++)
      void'(push_render(1'b0, pixel_at(1'b0, {4'd5, i[5:0]}), source.bits256(), partial_be32()));
    wait_completed(load_id);
    if (completed_edge[load_id] - accepted_edge[load_id] > 100)
      fail($sformatf("load waiting on region 5 took %0d cycles", completed_edge[load_id] - accepted_edge[load_id]));
    push_check_blocks(1'b0, 5, 1);
    wait_quiet();

    // A store lies over a render write of the same edge; a later render write may land on either side.
    start = edge_count + 4;
    pixel = pixel_at(1'b0, {4'd1, 3'd6, 3'd0});
    void'(push_render(1'b0, pixel, source.bits256(), '1, 0, start));
    void'(push_store_group(1'b0, 1, 6, 1, '1, 0, start));
    void'(push_render(1'b0, pixel, source.bits256(), 32'h0000_FF00, 0, start + 1));
    void'(push_store_group(1'b0, 1, 6, 2, random_be64(), 0, start + 1));
    void'(push_render(1'b0, pixel, source.bits256(), '1, 0, start + 2));
    void'(push_load_group(1'b0, 1, 6, 1));
    void'(push_load_group(1'b0, 1, 6, 2));
    wait_quiet();
    push_check_blocks(1'b0, 1, 1);
    wait_quiet();

    // Random render writes, loads and stores on two blocks with random spacing, some offers withdrawn.
    withdraw_percent = 20;
    for (int i = 0; i < 160; i++) begin
      void'(push_render(1'b0, pixel_at(1'b0, 10'(source.below(128))), source.bits256(),
                        render_be(), source.below(3)));
      case (source.below(3))
        0: void'(push_load_group(1'b0, source.below(2), source.below(8), source.below(4), source.below(3)));
        1: void'(push_access(1'b0, 1'b0, 16'(source.next()), random_lanes(1'b0, 0, 2, 8), '0, '0, source.below(3)));
        default: void'(push_access(1'b1, 1'b0, 16'(source.next()), random_lanes(1'b0, 0, 2, 2), source.bits512(), store_be64(),
                                   source.below(3)));
      endcase
    end
    wait_quiet();
    withdraw_percent = 0;
    push_check_blocks(1'b0, 0, 2);
    wait_quiet();

    // A render write to a planar slot is dropped, flags an error and does not hold its region.
    expect_register(REG_STATUS, 32'h1, 32'h0, "render_error before the planar write");
    cfg_write_register(REG_SWITCH, 32'h3);
    wait_switch_idle();
    start = edge_count + 4;
    void'(push_render(1'b1, pixel_at(1'b1, {4'd3, 3'd1, 3'd4}), source.bits256(), '1, 0, start));
    load_id = push_load_group(1'b1, 3, 1, 0, 0, start + 1);
    void'(push_render(1'b0, pixel_at(1'b0, {4'd1, 3'd1, 3'd4}), source.bits256(), '1));
    wait_completed(load_id);
    if (completed_edge[load_id] - accepted_edge[load_id] > 40)
      fail($sformatf("load after a dropped render write took %0d cycles", completed_edge[load_id] - accepted_edge[load_id]));
    push_check_blocks(1'b1, 3, 1);
    wait_quiet();
    expect_register(REG_STATUS, 32'h3, 32'h1, "render_error after a render write to a planar slot");
    cfg_write_register(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h3, 32'h0, "render_error after write-1-to-clear");
  endtask

  // STORES
  task automatic run_store();
    int first_id;
    int last_id;
    int span;
    lanes_t lane;

    // Aligned 8x2 stores in the planar layout fill one quarter in every bank: one a cycle.
    cfg_write_register(REG_SWITCH, 32'h3);
    wait_switch_idle();
    first_id = next_id;
    for (int block = 0; block < 4; block++)
      for (int att = 0; att < 8; att++)
        for (int quarter = 0; quarter < 4; quarter++)
          void'(push_store_group(1'b1, block, att, quarter));
    last_id = next_id - 1;
    wait_accepted(last_id);
    span = accepted_edge[last_id] - accepted_edge[first_id] + 1;
    $display("FIGURE aligned_store_bits_per_cycle %0d", 512 * (last_id - first_id + 1) / span);
    if (span != last_id - first_id + 1)
      fail($sformatf("%0d aligned stores took %0d cycles", last_id - first_id + 1, span));
    push_check_blocks(1'b1, 0, 4);
    wait_quiet();

    // The same in the pixel layout: eight pixels with two attachments each.
    first_id = next_id;
    for (int block = 0; block < 2; block++)
      for (int row = 0; row < 8; row++)
        for (int quarter = 0; quarter < 4; quarter++)
          void'(push_store_group(1'b0, block, row, quarter));
    last_id = next_id - 1;
    wait_accepted(last_id);
    span = accepted_edge[last_id] - accepted_edge[first_id] + 1;
    if (span != last_id - first_id + 1)
      fail($sformatf("%0d aligned pixel-layout stores took %0d cycles", last_id - first_id + 1, span));
    push_check_blocks(1'b0, 0, 2);
    wait_quiet();

    // The other full-rate shapes, one a cycle in both layouts, then loaded back with lanes in any order.
    for (int slot = 0; slot < 2; slot++)
      for (int shape = 1; shape < 3; shape++) begin
        first_id = next_id;
        for (int i = 0; i < 16; i++)
          void'(push_access(1'b1, slot[0], 16'hFFFF, shuffle(shaped_group(slot[0], 4 + i % 2, shape, i / 2, i / 4)),
                            source.bits512(), '1));
        last_id = next_id - 1;
        for (int i = 0; i < 16; i++)
          void'(push_access(1'b0, slot[0], 16'hFFFF, shuffle(shaped_group(slot[0], 4 + i % 2, shape, i / 2, i / 4))));
        wait_accepted(last_id);
        span = accepted_edge[last_id] - accepted_edge[first_id] + 1;
        if (span != last_id - first_id + 1)
          fail($sformatf("%0d full-rate stores of shape %0d in slot %0d took %0d cycles", last_id - first_id + 1,
                         shape, slot, span));
      end
    wait_quiet();

    // Every lane to every bank and every word, stored and loaded back, in both layouts.
    for (int slot = 0; slot < 2; slot++)
      for (int rotation = 0; rotation < 8; rotation++)
        for (int word = 0; word < 8; word += 2)
          for (int swap = 0; swap < 2; swap++) begin
            for (int l = 0; l < 16; l++)
              lane[l] = lane_for(slot[0], rotation % 2, rotation, word ^ swap ^ (l / 8), (l + rotation) % 8);
            void'(push_access(1'b1, slot[0], 16'hFFFF, lane, source.bits512(), '1));
            void'(push_access(1'b0, slot[0], 16'hFFFF, lane));
          end

    // A quarter one byte short needs a merge: every lane and byte position, after a full store.
    for (int slot = 0; slot < 2; slot++)
      for (int l = 0; l < 16; l++)
        for (int k = 0; k < 4; k++) begin
          int row;
          int quarter;
          logic [63:0] be;
          row = source.below(8);
          quarter = source.below(4);
          be = '1;
          be[4 * l + k] = 1'b0;
          lane = word_group(slot[0], 2 + slot, row, quarter);
          void'(push_access(1'b1, slot[0], 16'hFFFF, lane, source.bits512(), '1));
          void'(push_access(1'b1, slot[0], 16'hFFFF, lane, source.bits512(), be));
          void'(push_access(1'b0, slot[0], 16'hFFFF, lane));
        end
    wait_quiet();

    // Partial stores.
    for (int i = 0; i < 64; i++)
      void'(push_store_group(1'b1, source.below(4), source.below(8), source.below(4), random_be64()));
    push_check_blocks(1'b1, 0, 4);
    wait_quiet();

    // Single lanes, lanes with no byte enabled, and two lanes on one word.
    for (int i = 0; i < 24; i++) begin
      lane = word_group(1'b1, source.below(4), source.below(8), source.below(4));
      case (i % 4)
        0: void'(push_access(1'b1, 1'b1, 16'h0001 << source.below(16), lane, source.bits512(), random_be64()));
        1: void'(push_access(1'b1, 1'b1, 16'hFFFF, lane, source.bits512(), random_be64() & 64'h0F0F_F0F0_0000_FFFF));
        2: begin
          lane[9] = lane[3];
          lane[15] = lane[3];
          void'(push_access(1'b1, 1'b1, 16'hFFFF, lane, source.bits512(), random_be64()));
        end
        default: void'(push_access(1'b1, 1'b1, 16'hFFFF, lane, source.bits512(), '1));
      endcase
      void'(push_access(1'b0, 1'b1, 16'hFFFF, lane));
    end

    // A store followed at once by a load or another store of the same row.
    for (int i = 0; i < 16; i++) begin
      int block;
      int att;
      int quarter;
      block = source.below(4);
      att = source.below(8);
      quarter = source.below(4);
      void'(push_store_group(1'b1, block, att, quarter, (i % 2 == 1) ? random_be64() : '1));
      void'(push_store_group(1'b1, block, att, quarter ^ 1, (i % 3 != 0) ? '1 : random_be64()));
      void'(push_load_group(1'b1, block, att, quarter));
      void'(push_load_group(1'b1, block, att, quarter ^ 1));
    end
    push_check_blocks(1'b1, 0, 4);
    wait_quiet();

    // Every lane on one word, for every word of every bank: whole words, where lane 15 takes every
    // byte, then random byte enables, where each byte goes to the highest lane that enables it.
    for (int bank = 0; bank < 8; bank++)
      for (int word = 0; word < 8; word++) begin
        logic slot;
        int row;
        slot = bank[0] ^ word[0];
        row = source.below(8);
        for (int l = 0; l < 16; l++)
          lane[l] = lane_for(slot, 6, row, word, bank);
        void'(push_access(1'b1, slot, 16'hFFFF, lane, source.bits512(), '1));
        void'(push_access(1'b0, slot, 16'hFFFF, lane));
        void'(push_access(1'b1, slot, 16'hFFFF, lane, source.bits512(), random_be64()));
        void'(push_access(1'b0, slot, 16'hFFFF, lane));
      end
    wait_quiet();
    report_latency();
  endtask

  // STORE RATES
  // Whole-quarter stores run one a cycle and stores that need a merge at half rate.
  task automatic run_store_rate();
    int first_id;
    int last_id;
    int span;
    cfg_write_register(REG_SWITCH, 32'h3);
    wait_switch_idle();
    first_id = next_id;
    for (int i = 0; i < 64; i++)
      void'(push_store_group(1'b1, source.below(4), source.below(8), source.below(4)));
    last_id = next_id - 1;
    wait_accepted(last_id);
    span = accepted_edge[last_id] - accepted_edge[first_id] + 1;
    $display("FIGURE aligned_store_bits_per_cycle %0d", 512 * (last_id - first_id + 1) / span);
    wait_quiet();

    first_id = next_id;
    for (int i = 0; i < 64; i++)
      void'(push_store_group(1'b1, source.below(4), source.below(8), source.below(4), random_be64()));
    last_id = next_id - 1;
    wait_accepted(last_id);
    span = accepted_edge[last_id] - accepted_edge[first_id] + 1;
    $display("FIGURE partial_store_bits_per_cycle %0d", 512 * (last_id - first_id + 1) / span);
    if (span > 2 * (last_id - first_id + 1))
      fail($sformatf("%0d partial stores took %0d cycles, over half rate", last_id - first_id + 1, span));
    push_check_blocks(1'b1, 0, 4);
    wait_quiet();
  endtask

  // RENDER LANDING EDGE
  // A render write to an idle bank and a one-lane load of its word accepted offset edges later. The
  // load waits at the barrier until the write retires, so its beat gives the edge at which the
  // write reached the SRAM or the pending row, and its data shows that the write is there.
  task automatic render_edge_case(input int bank, input int offset, input logic partial, output int beat_edge);
    logic [9:0] p;
    lanes_t lane;
    logic [31:0] be;
    int start;
    int render_id;
    int load_id;
    int landing;
    string kind;

    wait_quiet();
    wait_cycles(16);
    p = {4'd7, 3'(source.below(8)), 3'(bank)};
    be = '1;
    kind = "whole-row";
    if (partial) begin
      be = source.next() | 32'h1;
      be[1] = 1'b0;
      kind = "partial";
    end
    lane[0] = pixel_at(1'b0, p, 3'(source.below(8)));
    for (int l = 1; l < 16; l++)
      lane[l] = lane[0];
    start = edge_count + 4;
    render_id = push_render(1'b0, pixel_at(1'b0, p), source.bits256(), be, 0, start);
    load_id = push_access(1'b0, 1'b0, 16'h0001, lane, '0, '0, 0, start + offset);
    wait_completed(load_id);
    wait_quiet();
    expect_edge("render edge case, render write", render_id, start);
    expect_edge("render edge case, load", load_id, start + offset);

    landing = partial ? RENDER_FILL_EDGE : RENDER_WRITE_EDGE;
    if (fault("render_edge_early"))
      landing--;
    if (fault("render_edge_late"))
      landing++;
    beat_edge = completed_edge[load_id] - start;
    if (beat_edge != barrier_beat_edge(landing, offset))
      fail($sformatf("%s render write to idle bank %0d, load at edge %0d: beat at edge %0d, expected %0d for a landing at edge %0d",
                     kind, bank, offset, beat_edge, barrier_beat_edge(landing, offset), landing));
  endtask

  // RENDER RATES
  // Whole-row writes to one bank offered every cycle, measured after the queue has filled.
  task automatic one_bank_rate_case(input int bank);
    localparam int WARM_UP = 30;
    localparam int WINDOW = 300;
    int first;
    int span;
    int expected;

    wait_quiet();
    wait_cycles(16);
    first = next_id;
    for (int i = 0; i <= WARM_UP + WINDOW; i++)
      void'(push_render(1'b0, pixel_at(1'b0, {4'(i % 16), 3'((i / 16) % 8), 3'(bank)}), source.bits256(), '1));
    wait_accepted(first + WARM_UP + WINDOW);
    span = accepted_edge[first + WARM_UP + WINDOW] - accepted_edge[first + WARM_UP];
    expected = WINDOW * ONE_BANK_CYCLES / ONE_BANK_WRITES;
    if (fault("one_bank_rate"))
      expected = WINDOW * 3 / 2;
    $display("whole-row render writes to bank %0d: %0d in %0d cycles after the first %0d", bank, WINDOW, span, WARM_UP);
    if (span < expected - 1 || span > expected + 1)
      fail($sformatf("%0d whole-row render writes to bank %0d took %0d cycles, expected %0d (%0d in %0d)", WINDOW, bank,
                     span, expected, ONE_BANK_WRITES, ONE_BANK_CYCLES));
  endtask

  // A raster walk over the whole tile of slot 0, one whole-row write a pixel.
  task automatic raster_rate_case();
    int first;
    int last;
    int span;
    int expected;

    wait_quiet();
    wait_cycles(16);
    first = next_id;
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 32; x++)
        void'(push_render(1'b0, pixel_at(1'b0, model.pixel_index(model.geometry[0], 5'(x), 5'(y), 2'd0)),
                          source.bits256(), '1));
    last = next_id - 1;
    wait_accepted(last);
    span = accepted_edge[last] - accepted_edge[first] + 1;
    expected = last - first + 1;
    if (fault("raster_rate"))
      expected--;
    $display("raster walk of whole-row render writes: %0d in %0d cycles", last - first + 1, span);
    if (span != expected)
      fail($sformatf("raster walk of %0d whole-row render writes took %0d cycles, expected %0d", last - first + 1, span,
                     expected));
  endtask

  task automatic render_path_cases();
    int beat_edge;
    int landing;
    string kind;
    string edges;

    for (int partial = 0; partial < 2; partial++)
      for (int bank = 0; bank < 8; bank++) begin
        if (partial)
          kind = "partial";
        else
          kind = "whole-row";
        edges = "";
        for (int offset = 0; offset < 8; offset++)
          if (!partial || bank == 0 || offset == 0) begin
            render_edge_case(bank, offset, partial[0], beat_edge);
            if (offset == 0)
              landing = beat_edge - barrier_beat_edge(0, 0);
            edges = {edges, $sformatf(" %0d", beat_edge)};
          end
        $display("%s render write to idle bank %0d: landed at edge %0d, beats at%s for loads from edge 0 on", kind,
                 bank, landing, edges);
      end
    one_bank_rate_case(0);
    one_bank_rate_case(5);
    raster_rate_case();
    push_check_blocks(1'b0, 0, 16);
    wait_quiet();
  endtask

  // DESIGN-REVIEW CASES
  task automatic run_review();
    int span;
    int switch_cycles;
    int last_load;
    int renders_done;
    int first_render;
    int last_render;

    render_path_cases();

    // Whole-quarter render writes spread over the eight banks are taken one a cycle.
    first_render = next_id;
    for (int i = 0; i < 128; i++)
      void'(push_render(1'b0, pixel_at(1'b0, {3'd1, i[6:0]}), source.bits256(), '1));
    last_render = next_id - 1;
    wait_accepted(last_render);
    span = accepted_edge[last_render] - accepted_edge[first_render] + 1;
    $display("FIGURE render_writes_per_100_cycles %0d", 100 * (last_render - first_render + 1) / span);
    if (span != last_render - first_render + 1)
      fail($sformatf("%0d whole-quarter render writes over eight banks took %0d cycles", last_render - first_render + 1,
                     span));

    // A render write that covers whole quarters needs one render cycle whichever quarters it leaves
    // out, so a stream of such writes to one bank moves exactly as fast as one of full writes.
    for (int bank = 0; bank < 8; bank++) begin
      int full_span;
      for (int pattern = 0; pattern < 2; pattern++) begin
        wait_quiet();
        wait_cycles(16);
        first_render = next_id;
        for (int i = 0; i < 30; i++) begin
          logic [3:0] quarters;
          quarters = (pattern == 0) ? 4'hF : 4'(i % 15 + 1);
          void'(push_render(1'b0, pixel_at(1'b0, {4'(4 + i / 8), 3'(i % 8), 3'(bank)}), source.bits256(),
                            {{8{quarters[3]}}, {8{quarters[2]}}, {8{quarters[1]}}, {8{quarters[0]}}}));
        end
        last_render = next_id - 1;
        wait_accepted(last_render);
        span = accepted_edge[last_render] - accepted_edge[first_render] + 1;
        if (pattern == 0)
          full_span = span;
        else if (span != full_span)
          fail($sformatf("30 render writes to bank %0d that leave whole quarters out took %0d cycles, full writes %0d",
                         bank, span, full_span));
      end
      if (bank == 0)
        $display("30 whole-quarter render writes to one bank: %0d cycles", full_span);
    end

    push_fill_blocks(1'b1, 0, 2);
    push_fill_blocks(1'b0, 0, 1);
    wait_quiet();

    // Partial render writes to bank 3 under a conflict-free load stream: every beat one tag, 6 or 7 cycles.
    for (int i = 0; i < 48; i++)
      void'(push_render(1'b0, pixel_at(1'b0, {4'd0, i[2:0] ^ i[5:3], 3'd3}), source.bits256(), partial_be32()));
    for (int i = 0; i < 160; i++)
      void'(push_load_group(1'b1, source.below(2), source.below(8), source.below(4)));
    wait_quiet();

    // A render stream to one bank under full compute load loses nothing and keeps moving.
    first_render = next_id;
    for (int i = 0; i < 96; i++)
      void'(push_render(1'b0, pixel_at(1'b0, {2'b01, i[1:0], i[4:2], 3'd3}), source.bits256(),
                        render_be()));
    last_render = next_id - 1;
    for (int i = 0; i < 400; i++)
      last_load = push_load_group(1'b1, source.below(2), source.below(8), source.below(4));
    wait_completed(last_load);
    renders_done = 0;
    for (int id = first_render; id <= last_render; id++)
      if (accepted_edge.exists(id) && accepted_edge[id] <= completed_edge[last_load])
        renders_done++;
    $display("render writes to one bank accepted under 400 loads: %0d", renders_done);
    if (renders_done < 20)
      fail($sformatf("only %0d render writes to one bank were accepted under full compute load", renders_done));
    wait_quiet();
    push_check_blocks(1'b0, 4, 4);
    wait_quiet();

    // The last writes before a switch are partial, one to every bank, with byte enables 0x0000000F to
    // bank 5, row 0.
    for (int bank = 0; bank < 8; bank++)
      void'(push_render(1'b0, pixel_at(1'b0, {4'd0, bank == 5 ? 3'd0 : 3'(bank), 3'(bank)}), source.bits256(),
                        bank == 5 ? 32'h0000_000F : partial_be32()));
    wait_accepted(next_id - 1);
    switch_with_load(1'b0, 1'b1, switch_cycles);
    $display("switch with a pending partial row: %0d cycles", switch_cycles);

    // Loads right after the switch, then under render traffic to the other slot.
    push_check_blocks(1'b0, 0, 1);
    push_check_blocks(1'b0, 4, 4);
    wait_quiet();
    for (int i = 0; i < 64; i++)
      void'(push_render(1'b1, pixel_at(1'b1, {4'd9, i[5:0]}), source.bits256(), render_be()));
    push_check_blocks(1'b0, 0, 1);
    push_check_blocks(1'b0, 4, 2);
    wait_quiet();
    if (switch_cycles > SWITCH_LIMIT)
      fail($sformatf("layout switch with a pending row took %0d cycles (limit %0d)", switch_cycles, SWITCH_LIMIT));
    report_latency();
    $display("FIGURE switch_cycles %0d", switch_cycles);
  endtask

  // SWITCH REQUESTS
  task automatic switch_request(input logic slot, input logic target, output int request_edge, output int ack_edge);
    cfg_write_register(REG_SWITCH, {30'd0, target, slot});
    request_edge = cfg_request_edge;
    ack_edge = cfg_ack_edge;
  endtask

  task automatic run_switch();
    int request_first;
    int ack_first;
    int request_second;
    int ack_second;
    int load_id;

    set_geometry(2'd1, 2'd2);
    push_fill_blocks(1'b0, 0, 2);
    push_fill_blocks(1'b1, 0, 2);
    wait_quiet();

    // A switch to the present layout is acknowledged at once and moves nothing.
    switch_request(1'b0, 1'b0, request_first, ack_first);
    if (ack_first - request_first > 60)
      fail($sformatf("switch to the present layout acknowledged after %0d cycles", ack_first - request_first));
    expect_register(REG_LAYOUT, 32'hFFFF_FFFF, 32'h0, "LAYOUT after a switch to the present layout");
    push_check_blocks(1'b0, 0, 1);
    wait_quiet();

    // Both slots back to back: the second waits for the first to end.
    switch_request(1'b0, 1'b1, request_first, ack_first);
    expect_register(REG_SWITCH, 32'h7, 32'h5, "SWITCH while slot 0 switches to planar");
    expect_register(REG_STATUS, 32'h2, 32'h2, "STATUS.busy while a switch runs");
    switch_request(1'b1, 1'b1, request_second, ack_second);
    if (ack_second - request_first < SWITCH_MIN)
      fail($sformatf("second switch acknowledged %0d cycles after the first request, before the first could end",
                     ack_second - request_first));
    wait_switch_idle();
    expect_register(REG_LAYOUT, 32'hFFFF_FFFF, 32'h3, "LAYOUT after switching both slots");
    push_check_blocks(1'b0, 0, 2);
    push_check_blocks(1'b1, 0, 2);
    wait_quiet();

    // One slot twice: back to pixel and again to planar.
    switch_request(1'b0, 1'b0, request_first, ack_first);
    switch_request(1'b0, 1'b1, request_second, ack_second);
    if (ack_second - request_first < SWITCH_MIN)
      fail($sformatf("repeated switch of slot 0 acknowledged after %0d cycles", ack_second - request_first));
    wait_switch_idle();
    expect_register(REG_LAYOUT, 32'hFFFF_FFFF, 32'h3, "LAYOUT after switching slot 0 twice");
    push_check_blocks(1'b0, 0, 2);
    wait_quiet();

    // One slot twice to the same layout: the second finds it there.
    switch_request(1'b1, 1'b0, request_first, ack_first);
    switch_request(1'b1, 1'b0, request_second, ack_second);
    if (ack_second - request_first < SWITCH_MIN)
      fail($sformatf("second request for slot 1 acknowledged after %0d cycles", ack_second - request_first));
    wait_switch_idle();
    expect_register(REG_LAYOUT, 32'hFFFF_FFFF, 32'h1, "LAYOUT after two requests for slot 1 to pixel");
    push_check_blocks(1'b1, 0, 2);
    wait_quiet();

    // Traffic presented through a switch is held at the ports and resumes in the new layout.
    switch_request(1'b0, 1'b0, request_first, ack_first);
    for (int i = 0; i < 32; i++)
      load_id = push_load_group(1'b1, source.below(2), source.below(8), source.below(4));
    for (int i = 0; i < 16; i++)
      void'(push_render(1'b1, pixel_at(1'b1, {4'd1, i[5:0]}), source.bits256(), render_be()));
    wait_quiet();
    wait_switch_idle();
    push_check_blocks(1'b0, 0, 2);
    push_check_blocks(1'b1, 0, 2);
    wait_quiet();
    expect_register(REG_SWITCH, 32'h4, 32'h0, "SWITCH.busy after every switch ended");
  endtask

  // SECOND-REVIEW CASES
  // A pending row lives only until the bank's next render cycle with no write to its row, which a
  // steady stream of conflict-free loads to other regions holds off for a few cycles. A partial
  // render write lands in it during such a stream, and an access to that pixel follows at a given
  // place in the stream: a load of the written quarter (kind 0), a store that fills another quarter
  // (kind 1), a partial store to the written quarter (kind 2), or a load of all eight words of the
  // row (kind 3). An access that issues with no barrier wait before the row is written back meets
  // the pending row itself. In kind 3 the render write carries row_data in every byte but one, so
  // that the caller sets nearly every bit of the row that is forwarded.
  task automatic live_pending_row_case(input int bank, input int place, input int kind,
                                       input logic [255:0] row_data = '0);
    logic [9:0] p;
    lanes_t lane;
    int start;
    p = {4'd0, 3'(bank % 4 + 4), 3'(bank)};
    start = edge_count + 4;
    // A store to another region first, so that the store data left in the issue register differs
    // from the row's bytes.
    void'(push_store_group(1'b0, 3, source.below(8), source.below(4), '1, 0, start));
    for (int i = 0; i < 28; i++) begin
      if (i == place)
        case (kind)
          0: void'(push_load_group(1'b0, 0, int'(p[5:3]), 0));
          1: void'(push_store_group(1'b0, 0, int'(p[5:3]), 3));
          2: void'(push_store_group(1'b0, 0, int'(p[5:3]), 0, random_be64() & 64'h7777_7777_7777_7777));
          default: begin
            for (int l = 0; l < 16; l++)
              lane[l] = pixel_at(1'b0, p, 3'(l % 8));
            void'(push_access(1'b0, 1'b0, 16'hFFFF, lane));
          end
        endcase
      void'(push_load_group(1'b0, 2 + i % 2, source.below(8), source.below(4)));
    end
    void'(push_load_group(1'b0, 0, int'(p[5:3]), 0));
    for (int i = 0; i < 8; i++)
      void'(push_load_group(1'b0, 2 + i % 2, source.below(8), source.below(4)));
    if (kind == 3)
      void'(push_render(1'b0, pixel_at(1'b0, p), row_data, 32'hFFFF_FFFE, 0, start + 2));
    else
      void'(push_render(1'b0, pixel_at(1'b0, p), source.bits256(), 32'h0000_0030, 0, start + 2));
    wait_quiet();
    wait_cycles(8);
    void'(push_load_group(1'b0, 0, int'(p[5:3]), 0));
    void'(push_load_group(1'b0, 0, int'(p[5:3]), 3));
    wait_quiet();
  endtask

  task automatic run_second_review();
    lanes_t lane;
    logic [9:0] p;
    int first_store;
    int last_store;
    int last_render;
    int id;

    push_fill_blocks(1'b0, 0, 4);
    wait_quiet();

    // A partial render write to a pixel row, a store to another attachment of that pixel, then loads,
    // before and after later render writes push the pending row out. In every bank, once with a
    // one-lane store (read-modify-write) and once with two lanes that fill a quarter.
    for (int bank = 0; bank < 8; bank++)
      for (int variant = 0; variant < 2; variant++) begin
        p = {4'd0, 3'(2 + variant), 3'(bank)};
        void'(push_render(1'b0, pixel_at(1'b0, p), source.bits256(), 32'h0000_0030));
        void'(push_load_group(1'b0, 0, int'(p[5:3]), 0));
        lane = model.pixel_group(1'b0, 0, int'(p[5:3]), 3, source);
        if (variant == 0)
          void'(push_access(1'b1, 1'b0, 16'(1 << bank), lane, source.bits512(), '1));
        else
          void'(push_access(1'b1, 1'b0, 16'(1 << bank) | 16'(1 << (bank + 8)), lane, source.bits512(), '1));
        void'(push_load_group(1'b0, 0, int'(p[5:3]), 0));
        void'(push_load_group(1'b0, 0, int'(p[5:3]), 3));
        wait_quiet();
        for (int i = 0; i < 4; i++)
          void'(push_render(1'b0, pixel_at(1'b0, {4'd1, i[2:0], 3'(bank)}), source.bits256(), partial_be32()));
        wait_quiet();
        void'(push_load_group(1'b0, 0, int'(p[5:3]), 0));
        void'(push_load_group(1'b0, 0, int'(p[5:3]), 3));
        wait_quiet();
      end

    // The same while a load stream holds the pending row. The access meets the row at one place
    // in the stream, which the hole pattern sets, and the places around it are tried as well.
    for (int bank = 0; bank < 8; bank++)
      for (int place = 13; place <= 17; place++)
        for (int kind = 0; kind < 3; kind++)
          live_pending_row_case(bank, place, kind);

    // Whole rows read from the pending row, once with random data and once with its complement,
    // so that every forwarded bit is seen at 0 and at 1.
    for (int bank = 0; bank < 8; bank++)
      for (int place = 13; place <= 17; place++) begin
        logic [255:0] row_data;
        row_data = source.bits256();
        live_pending_row_case(bank, place, 3, row_data);
        live_pending_row_case(bank, place, 3, ~row_data);
      end
    push_check_blocks(1'b0, 0, 1);
    wait_quiet();

    // Partial stores to bank 0 without a break while render writes wait for bank 0.
    for (int i = 0; i < 24; i++)
      last_render = push_render(1'b0, pixel_at(1'b0, {4'd1, i[2:0], 3'd0}), source.bits256(), '1);
    first_store = next_id;
    for (int i = 0; i < 160; i++) begin
      for (int l = 0; l < 16; l++)
        lane[l] = lane_for(1'b0, 2 + i % 2, (i / 2) % 8, l % 8, 0);
      last_store = push_access(1'b1, 1'b0, 16'h00FF, lane, source.bits512(), random_be64() & 64'h7777_7777_7777_7777);
    end
    wait_accepted(last_store);
    if (!accepted_edge.exists(last_render) || accepted_edge[last_render] >= accepted_edge[last_store])
      fail("render writes to bank 0 starved behind a stream of partial stores to bank 0");
    wait_quiet();
    push_check_blocks(1'b0, 1, 3);
    wait_quiet();

    // Two partial stores, then a conflict-free load: the load stays within the bound.
    wait_unstalled();
    for (int i = 0; i < 12; i++) begin
      int row;
      row = source.below(8);
      void'(push_store_group(1'b0, 3, row, 0, 64'h00FF_0F0F_F0F0_3C3C));
      void'(push_store_group(1'b0, 3, row, 1, 64'h1111_2222_4444_8888));
      id = push_load_group(1'b0, 3, row, source.below(4));
      wait_completed(id);
      if (latency_of[id] > LATENCY_LIMIT)
        fail($sformatf("load after two partial stores took %0d cycles", latency_of[id]));
      wait_cycles(source.below(4));
    end
    wait_quiet();
    report_latency();
  endtask

  // GEOMETRIES
  // Each code, with the coordinate and sample bits it ignores set at random, and a switch in each.
  task automatic run_geometry();
    for (int code = 1; code < 4; code++) begin
      set_geometry(code[1:0], code[1:0] + 2'd1);
      push_fill_blocks(1'b0, 4 * code, 2);
      push_fill_blocks(1'b1, 4 * code, 2);
      wait_quiet();
      push_check_blocks(1'b0, 4 * code, 2);
      for (int i = 0; i < 16; i++)
        void'(push_access(1'b0, 1'b1, 16'(source.next()), random_lanes(1'b1, 4 * code, 2, 8)));
      wait_quiet();
      cfg_write_register(REG_SWITCH, {30'd0, !planned_planar[code % 2], code[0]});
      wait_switch_idle();
      push_check_blocks(code[0], 4 * code, 2);
      for (int i = 0; i < 16; i++)
        void'(push_access(1'b0, code[0], 16'(source.next()), random_lanes(code[0], 4 * code, 2, 8)));
      wait_quiet();
    end

    // A new code for data written under another moves the same words to other coordinates.
    set_geometry(2'd2, 2'd0);
    push_check_blocks(1'b0, 4, 2);
    push_check_blocks(1'b1, 8, 2);
    wait_quiet();
  endtask

  // REGISTER PORT
  task automatic run_registers();
    logic [31:0] data;

    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_GEOMETRY, 32'hFFFF_FFFF, 32'h0, "GEOMETRY after reset");
    expect_register(REG_LAYOUT, 32'hFFFF_FFFF, 32'h0, "LAYOUT after reset");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    expect_register(REG_SWITCH, 32'hFFFF_FFFF, 32'h0, "SWITCH after reset");

    // Read-only registers ignore writes.
    cfg_write_register(REG_ID, 32'h0);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    cfg_write_register(REG_LAYOUT, 32'h3);
    expect_register(REG_LAYOUT, 32'hFFFF_FFFF, 32'h0, "LAYOUT after a write");

    // GEOMETRY holds four bits.
    cfg_write_register(REG_GEOMETRY, 32'hFFFF_FFFF);
    expect_register(REG_GEOMETRY, 32'hFFFF_FFFF, 32'hF, "GEOMETRY after writing all ones");
    cfg_write_register(REG_GEOMETRY, 32'h0000_0006);
    expect_register(REG_GEOMETRY, 32'hFFFF_FFFF, 32'h6, "GEOMETRY after writing 6");

    // Unknown indices read 0 and change nothing.
    for (int index = 5; index < 256; index += (index < 12) ? 1 : 61) begin
      cfg_write_register(index[7:0], 32'hFFFF_FFFF);
      expect_register(index[7:0], 32'hFFFF_FFFF, 32'h0, $sformatf("unknown index %0d", index));
    end
    expect_register(REG_GEOMETRY, 32'hFFFF_FFFF, 32'h6, "GEOMETRY after writes to unknown indices");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after writes to unknown indices");
    expect_register(REG_LAYOUT, 32'hFFFF_FFFF, 32'h0, "LAYOUT after writes to unknown indices");
    cfg_write_register(REG_GEOMETRY, 32'h0);

    // STATUS: render_error is sticky and clears only on a written 1; busy ignores writes.
    push_fill_blocks(1'b1, 2, 1);
    wait_quiet();
    cfg_write_register(REG_SWITCH, 32'h3);
    expect_register(REG_SWITCH, 32'h7, 32'h7, "SWITCH while slot 1 switches to planar");
    expect_register(REG_STATUS, 32'h2, 32'h2, "STATUS.busy while a switch runs");
    cfg_write_register(REG_STATUS, 32'h2);
    wait_switch_idle();
    expect_register(REG_SWITCH, 32'hFFFF_FFFF, 32'h3, "SWITCH after slot 1 switched to planar");
    expect_register(REG_LAYOUT, 32'hFFFF_FFFF, 32'h2, "LAYOUT after slot 1 switched");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the switch");
    void'(push_render(1'b1, pixel_at(1'b1, {4'd2, 6'd9}), source.bits256(), '1));
    wait_quiet();
    wait_cycles(8);
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS after a render write to a planar slot");
    cfg_write_register(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS after writing 0");
    void'(push_render(1'b0, pixel_at(1'b0, {4'd2, 6'd9}), source.bits256(), '1));
    wait_quiet();
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS after a good render write");
    cfg_write_register(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after writing 1");
    push_check_blocks(1'b1, 2, 1);
    wait_quiet();

    // A clear that meets a drop in one cycle leaves render_error set.
    status_clear_case();
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the clear and drop cases");

    // Register traffic interleaved with compute and render traffic.
    withdraw_percent = 20;
    for (int i = 0; i < 96; i++) begin
      void'(push_render(1'b0, pixel_at(1'b0, {4'd3, i[5:0]}), source.bits256(), render_be()));
      void'(push_load_group(1'b1, 2, source.below(8), source.below(4)));
    end
    for (int i = 0; i < 6; i++) begin
      cfg_write_register(8'd5 + i[7:0], source.next());
      expect_register(REG_GEOMETRY, 32'hFFFF_FFFF, 32'h0, "GEOMETRY under traffic");
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID under traffic");
      expect_register(REG_LAYOUT, 32'hFFFF_FFFF, 32'h2, "LAYOUT under traffic");
    end
    wait_quiet();
    set_geometry(2'd0, 2'd0);
    expect_register(REG_SWITCH, 32'h4, 32'h0, "SWITCH.busy at the end");
  endtask

  // STATUS CLEAR AGAINST A DROP
  // The two clocks come back to the same phase every phase_cycles cfg_clk cycles, and a register
  // access that starts at that phase reaches the gpu_clk side at the same edge after the mark.
  int phase_cycles = 0;

  task automatic find_phase_cycles();
    realtime first;
    longint gpu_ps;
    longint cfg_ps;
    @(posedge gpu_clk);
    first = $realtime;
    @(posedge gpu_clk);
    gpu_ps = longint'(($realtime - first) * 1000.0);
    @(posedge cfg_clk);
    first = $realtime;
    @(posedge cfg_clk);
    cfg_ps = longint'(($realtime - first) * 1000.0);
    phase_cycles = 0;
    for (int cycles = 1; cycles <= 400 && phase_cycles == 0; cycles++)
      if ((cycles * cfg_ps) % gpu_ps == 0)
        phase_cycles = cycles;
    if (phase_cycles == 0)
      fail($sformatf("gpu_clk (%0d ps) and cfg_clk (%0d ps) do not return to one phase within 400 cycles", gpu_ps, cfg_ps));
  endtask

  // One planar-slot render write, accepted offset edges after a phase mark, and a STATUS access that
  // starts at the mark: a read, or a write of 1 followed by a read. Returns the render_error bit read.
  task automatic drop_against_status(input logic clear, input int offset, output logic result);
    int mark;
    int render_id;
    logic [31:0] data;
    wait_quiet();
    @(negedge cfg_clk);
    while (longint'(($realtime - cfg_first_fall_ns) / cfg_period_ns) % phase_cycles != 0)
      @(negedge cfg_clk);
    mark = edge_count;
    render_id = push_render(1'b1, pixel_at(1'b1, {4'd2, 6'd9}), source.bits256(), '1, 0, mark + offset);
    if (clear) begin
      cfg_write_register(REG_STATUS, 32'h1);
      wait_quiet();
    end
    cfg_read_register(REG_STATUS, data);
    wait_quiet();
    expect_edge($sformatf("STATUS case, drop at mark + %0d", offset), render_id, mark + offset);
    result = data[0];
    cfg_write_register(REG_STATUS, 32'h1);
  endtask

  // A read at the mark sees drops up to some offset. A clear that starts at the same mark must clear
  // those, and keep the bit for the next, whose drop meets the clear in one cycle.
  task automatic status_clear_case();
    int seen;
    int unseen;
    logic result;
    find_phase_cycles();
    if (phase_cycles == 0)
      return;
    seen = 4;
    unseen = 40;
    drop_against_status(1'b0, seen, result);
    if (result !== 1'b1)
      fail($sformatf("STATUS read that starts at the mark misses a drop at mark + %0d", seen));
    drop_against_status(1'b0, unseen, result);
    if (result !== 1'b0)
      fail($sformatf("STATUS read that starts at the mark shows the drop at mark + %0d", unseen));
    while (unseen - seen > 1) begin
      int middle;
      middle = (seen + unseen) / 2;
      drop_against_status(1'b0, middle, result);
      if (result === 1'b1)
        seen = middle;
      else
        unseen = middle;
    end
    drop_against_status(1'b1, seen, result);
    if (result !== 1'b0)
      fail($sformatf("render_error kept by a clear that starts after a read sees the drop (mark + %0d)", seen));
    drop_against_status(1'b1, unseen, result);
    if (result !== 1'b1)
      fail($sformatf("render_error lost to a clear in the cycle of a drop that a read at the same mark misses (mark + %0d)",
                     unseen));
    drop_against_status(1'b1, unseen + 1, result);
    if (result !== 1'b1)
      fail($sformatf("render_error lost to a clear ahead of the drop (mark + %0d)", unseen + 1));
    $display("STATUS case: phase repeats every %0d cfg_clk cycles, last drop a read sees at mark + %0d", phase_cycles,
             seen);
  endtask

  // GPU RESET ALONE
  // A render write to every byte but byte 0 needs a fill and makes a pixel's row pending in the middle
  // of a load stream, and a store to byte 0 meets the live row at a given place in the stream. The
  // store's write-back carries the pending bytes of its quarter, whose render data is the complement
  // of the SRAM's. The pending row is written back a cycle or two after that, so the reset falls a
  // given number of cycles after the store's acceptance. Each byte of the row must then read as a
  // value it has held, never as a mix of two. Row picks one of the 16 pixel rows of blocks 0 and 1.
  task automatic pending_store_cut_by_reset(input int bank, input int row, input int place, input int delay);
    logic [9:0] p;
    lane_t pixel;
    lanes_t lane;
    location_t location;
    logic [255:0] data;
    int start;
    int store_id;
    p = {4'(row / 8), 3'(row % 8), 3'(bank)};
    pixel = pixel_at(1'b0, p);
    location = model.locate(1'b0, pixel);
    for (int k = 0; k < 32; k++)
      data[8 * k +: 8] = ~model.value[model.byte_index(location.row, location.bank, k)];
    start = edge_count + 4;
    void'(push_store_group(1'b0, 3, source.below(8), source.below(4), '1, 0, start));
    for (int i = 0; i < 28; i++) begin
      if (i == place) begin
        lane = model.pixel_group(1'b0, int'(p[9:6]), int'(p[5:3]), 0, source);
        lane[0] = pixel_at(1'b0, p, 3'd0);
        store_id = push_access(1'b1, 1'b0, 16'h0001, lane, source.bits512(), 64'h1);
      end
      void'(push_load_group(1'b0, 2 + i % 2, source.below(8), source.below(4)));
    end
    void'(push_render(1'b0, pixel, data, 32'hFFFF_FFFE, 0, start + 2));
    wait_accepted(store_id);
    wait_cycles(delay);
    if (access_queue.size() == 0)
      fail("pending store case: the load stream ended before the reset");
    gpu_reset_pulse(4);
    wait_ready();
    for (int l = 0; l < 16; l++)
      lane[l] = pixel_at(1'b0, p, 3'(l % 8));
    void'(push_access(1'b0, 1'b0, 16'h00FF, lane));
    wait_quiet();
  endtask

  task automatic run_reset_gpu();
    int load_id;
    int render_id;
    int start;
    logic [31:0] data;

    // Data that no reset may lose: written and then flushed by a switch.
    set_geometry(2'd0, 2'd2);
    push_fill_blocks(1'b0, 0, 2);
    push_fill_blocks(1'b1, 0, 1);
    wait_quiet();
    cfg_write_register(REG_SWITCH, 32'h3);
    wait_switch_idle();

    // Mid-traffic: renders and conflicting loads on one region, stores elsewhere. The reset falls at
    // a different point each time.
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 80; i++)
        void'(push_render(1'b0, pixel_at(1'b0, {4'd4 + i[0], i[5:0]}), source.bits256(), render_be()));
      for (int i = 0; i < 40; i++) begin
        void'(push_access(1'b0, 1'b0, 16'hFFFF, random_lanes(1'b0, 4, 2, 8)));
        void'(push_store_group(1'b0, 6, source.below(8), source.below(4), store_be64()));
        void'(push_load_group(1'b1, 0, source.below(8), source.below(4)));
      end
      wait_cycles(30 + 7 * round);
      if (render_queue.size() == 0 || access_queue.size() == 0)
        fail("reset test: traffic ended before the reset");
      gpu_reset_pulse(4 + round);
      wait_ready();
      push_check_blocks(1'b0, 0, 2);
      wait_quiet();
    end
    gpu_reset_pulse(6);

    // A load and a render write presented in the first cycle after the reset ends.
    start = edge_count + 1;
    render_id = push_render(1'b0, pixel_at(1'b0, {4'd4, 6'd17}), source.bits256(), '1, 0, start);
    load_id = push_load_group(1'b0, 0, 3, 1, 0, start);
    void'(push_load_group(1'b0, 4, 2, 0));
    wait_ready();
    wait_completed(load_id);
    $display("first load after gpu reset: accepted %0d cycles after release, latency %0d",
             accepted_edge[load_id] - start, latency_of[load_id]);
    wait_quiet();
    expect_register(REG_LAYOUT, 32'hFFFF_FFFF, 32'h0, "LAYOUT after gpu reset");
    expect_register(REG_GEOMETRY, 32'hFFFF_FFFF, 32'h0, "GEOMETRY after gpu reset");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after gpu reset");
    push_check_blocks(1'b0, 0, 2);
    push_check_blocks(1'b1, 0, 1);
    push_check_blocks(1'b0, 4, 1);
    wait_quiet();

    // Register access while gpu_clk is in reset waits for the reset to end.
    fork
      gpu_reset_pulse(60);
      begin
        wait_cycles(8);
        cfg_write_register(REG_GEOMETRY, 32'h9);
      end
    join
    if (cfg_ack_edge <= gpu_release_edge)
      fail($sformatf("register write acknowledged at edge %0d, while gpu_clk was in reset until edge %0d",
                     cfg_ack_edge, gpu_release_edge));
    wait_ready();
    expect_register(REG_GEOMETRY, 32'hFFFF_FFFF, 32'h9, "GEOMETRY written during gpu reset");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after gpu reset");
    set_geometry(2'd0, 2'd0);

    // A reset in the middle of a switch: the ports come back, the slot reads back as pixel, and a new
    // switch runs.
    push_fill_blocks(1'b0, 8, 1);
    wait_quiet();
    cfg_write_register(REG_SWITCH, 32'h2);
    wait_cycles(100);
    gpu_reset_pulse(4);
    wait_ready();
    expect_register(REG_LAYOUT, 32'hFFFF_FFFF, 32'h0, "LAYOUT after a reset during a switch");
    push_fill_blocks(1'b0, 8, 1);
    wait_quiet();
    cfg_write_register(REG_SWITCH, 32'h2);
    wait_switch_idle();
    push_check_blocks(1'b0, 8, 1);
    push_check_blocks(1'b0, 0, 2);
    wait_quiet();

    // A SWITCH write met by a gpu reset at points from before the gpu_clk side can take it to after
    // cfg_ack has risen.
    gpu_reset_pulse(4);
    wait_ready();
    for (int delay = 2; delay <= 22; delay += 2)
      switch_cut_by_reset(delay);
    push_fill_blocks(1'b0, 8, 1);
    wait_quiet();
    push_check_blocks(1'b0, 8, 1);
    wait_quiet();

    // Stores merged into a live pending row and cut off by a reset, on rows that a switch there and
    // back has put surely in the SRAM.
    push_fill_blocks(1'b0, 0, 4);
    wait_quiet();
    cfg_write_register(REG_SWITCH, 32'h2);
    wait_switch_idle();
    cfg_write_register(REG_SWITCH, 32'h0);
    wait_switch_idle();
    for (int bank = 0; bank < 8; bank++)
      for (int place = 13; place <= 17; place++)
        for (int delay = 1; delay <= 3; delay++)
          pending_store_cut_by_reset(bank, 3 * (place - 13) + delay - 1, place, delay);
    push_check_blocks(1'b0, 0, 4);
    wait_quiet();
  endtask

  // Requests slot 0 to planar and resets gpu_clk delay edges after cfg_req rises. The request is
  // registered at the next cfg_clk edge and crosses two flops, so a reset two edges after cfg_req
  // comes before the gpu_clk side can take it: the write waits, is made after the reset and is
  // acknowledged then. A write acknowledged before the reset has its switch cut. In between, the
  // write either completes with an acknowledge already crossing and is cleared by the reset, or is
  // made again after it, and LAYOUT may read either way.
  task automatic switch_cut_by_reset(input int delay);
    logic acknowledged;
    logic [31:0] layout;
    string outcome;
    int request_edge;
    int ack_edge;
    fork
      cfg_write_register(REG_SWITCH, 32'h2);
      begin
        while (cfg_req !== 1'b1)
          @(negedge gpu_clk);
        request_edge = edge_count;
        wait_cycles(delay - 1);
        release_held = 1'b1;
        gpu_reset_pulse(5);
      end
    join
    ack_edge = cfg_ack_rise_edge;
    acknowledged = cfg_ack_rise_time < gpu_reset_time;
    wait_switch_idle();
    release_held = 1'b0;
    wait_ready();
    cfg_read_register(REG_LAYOUT, layout);
    if (delay <= 2) begin
      if (ack_edge <= gpu_release_edge)
        fail($sformatf("SWITCH write reset %0d edges after cfg_req acknowledged at edge %0d, before the release at %0d",
                       delay, ack_edge, gpu_release_edge));
      if (layout !== 32'h1)
        fail($sformatf("LAYOUT reads %h after a SWITCH write that waited for a gpu reset, expected 1", layout));
    end else if (acknowledged && layout !== 32'h0)
      fail($sformatf("LAYOUT reads %h after a gpu reset cut a switch acknowledged before it, expected 0", layout));
    else if (layout !== 32'h0 && layout !== 32'h1)
      fail($sformatf("LAYOUT reads %h after a gpu reset met a SWITCH write of slot 0", layout));
    // The reset dropped the bench's record of the request along with the traffic.
    if (layout === 32'h1) begin
      model.transpose(1'b0);
      planned_planar[0] = 1'b1;
    end
    outcome = acknowledged ? "switch cut" : (layout === 32'h1) ? "made after the reset" : "cleared by the reset";
    $display("SWITCH write, gpu reset %0d edges after cfg_req: cfg_ack %0d edges after cfg_req, release at %0d, %s",
             delay, ack_edge - request_edge, gpu_release_edge - request_edge, outcome);
    gpu_reset_pulse(4);
    wait_ready();
  endtask

  // CFG RESET ALONE
  // Drives the register port by hand so that cfg_rst_n can fall in the middle of a handshake.
  task automatic cfg_cut(input logic [7:0] index, input logic [31:0] data, input logic after_ack);
    int count;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = index;
    cfg_wdata = data;
    if (after_ack) begin
      count = 0;
      while (cfg_ack !== 1'b1 && count < CFG_TIMEOUT) begin
        @(negedge cfg_clk);
        count++;
      end
      if (cfg_ack !== 1'b1)
        fail("no cfg_ack before the cfg reset");
    end else
      @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    repeat (2) @(negedge cfg_clk);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack is %b during cfg reset", cfg_ack));
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;
  endtask

  task automatic run_reset_cfg();
    logic [31:0] data;
    logic acknowledged;
    int resets;
    int held_count;
    int before_level;
    int crossing;
    int after_ack;

    push_fill_blocks(1'b0, 0, 2);
    wait_quiet();

    // Compute and render traffic on slot 0 runs through every cfg reset; only slot 1's code changes.
    fork
      begin
        for (int i = 0; i < 600; i++) begin
          case (source.below(3))
            0: void'(push_render(1'b0, pixel_at(1'b0, {4'd2, i[5:0]}), source.bits256(), render_be(), source.below(2)));
            1: void'(push_store_group(1'b0, 3, source.below(8), source.below(4), store_be64(), source.below(2)));
            default: void'(push_load_group(1'b0, source.below(2), source.below(8), source.below(4), source.below(2)));
          endcase
        end
      end
      begin
        // Cut before the acknowledge: the write may or may not have been made.
        cfg_cut(REG_GEOMETRY, 32'h4, 1'b0);
        cfg_read_register(REG_GEOMETRY, data);
        if (data !== 32'h0 && data !== 32'h4)
          fail($sformatf("GEOMETRY reads %h after a cut write of 4 (expected 0 or 4)", data));
        cfg_write_register(REG_GEOMETRY, 32'h8);
        expect_register(REG_GEOMETRY, 32'hFFFF_FFFF, 32'h8, "GEOMETRY after the first cfg reset");

        // Cut after the acknowledge: the write stands.
        cfg_cut(REG_GEOMETRY, 32'hC, 1'b1);
        expect_register(REG_GEOMETRY, 32'hFFFF_FFFF, 32'hC, "GEOMETRY written before a cfg reset");

        // A reset with no handshake open, then an access in the first cfg cycle after it.
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        cfg_in_reset = 1'b1;
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        cfg_in_reset = 1'b0;
        expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID right after a cfg reset");
        expect_register(REG_LAYOUT, 32'hFFFF_FFFF, 32'h0, "LAYOUT after cfg resets");
      end
    join
    wait_quiet();
    push_check_blocks(1'b0, 0, 4);
    wait_quiet();
    cfg_write_register(REG_GEOMETRY, 32'h0);

    // A cfg reset while a switch runs leaves the switch alone.
    cfg_write_register(REG_SWITCH, 32'h2);
    wait_cycles(40);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    repeat (5) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;
    wait_switch_idle();
    expect_register(REG_LAYOUT, 32'hFFFF_FFFF, 32'h1, "LAYOUT after a cfg reset during a switch");
    push_check_blocks(1'b0, 0, 4);
    wait_quiet();

    // The reset falls at a different phase of gpu_clk each time.
    for (int delay = 12; delay < 16; delay++)
      waiting_switch_cut_by_cfg_reset(delay);
    push_check_blocks(1'b0, 0, 4);
    wait_quiet();

    // New words at the reset, behind a waiting SWITCH write and behind a read
    for (int delay = 12; delay < 16; delay++)
      words_changed_at_cfg_reset(delay, 1'b1);
    for (int delay = 1; delay < 5; delay++)
      words_changed_at_cfg_reset(delay, 1'b0);
    push_check_blocks(1'b0, 0, 4);
    wait_quiet();
    cfg_write_register(REG_GEOMETRY, 32'h0);

    // Read of ID cut at each cfg_clk cycle and gpu_clk phase
    resets = 0;
    held_count = 0;
    before_level = 0;
    crossing = 0;
    after_ack = 0;
    for (int cycle = 0; cycle < 7; cycle++)
      for (int offset = 0; offset < 5; offset++)
        for (int held = 0; held < 2; held++) begin
          read_cut_by_cfg_reset(cycle, offset, held[0], acknowledged);
          resets++;
          held_count += held;
          if (acknowledged)
            after_ack++;
          else if (cycle == 0)
            before_level++;
          else
            crossing++;
        end
    $display("cfg resets over a read of ID: %0d, %0d with cfg_req held, %0d before the request level, %0d while the read crossed, %0d after cfg_ack",
             resets, held_count, before_level, crossing, after_ack);
  endtask

  int cfg_ack_rises = 0;

  always @(posedge cfg_ack)
    cfg_ack_rises++;

  // A read of ID is raised just after a rising cfg_clk edge C0, and cfg_rst_n falls offset falling
  // gpu_clk edges and a quarter gpu_clk period after edge C(cycle). A held cfg_req stays high for two
  // reset edges, otherwise it drops with the reset. cfg_ack must be low from the first rising cfg_clk
  // edge of the reset on, and the read is never acknowledged again.
  task automatic read_cut_by_cfg_reset(input int cycle, input int offset, input logic held, output logic acknowledged);
    int rises;
    realtime edge_time;
    string what;

    @(posedge cfg_clk);
    edge_time = $realtime;
    #0.1;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = REG_ID;
    cfg_wdata = 32'h0;
    rises = cfg_ack_rises;
    repeat (cycle) begin
      @(posedge cfg_clk);
      edge_time = $realtime;
    end
    repeat (offset) @(negedge gpu_clk);
    #(period_ns / 4.0);

    // Reset
    what = $sformatf("read of ID, cfg reset %0.3f ns after C%0d, cfg_req %s", $realtime - edge_time, cycle,
                     held ? "held" : "dropped");
    acknowledged = (cfg_ack === 1'b1);
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    if (!held)
      cfg_req = 1'b0;
    for (int count = 1; count <= 5; count++) begin
      @(posedge cfg_clk);
      @(negedge cfg_clk);
      if (cfg_ack !== 1'b0)
        fail($sformatf("%s: cfg_ack is %b after rising cfg_clk edge %0d of the reset", what, cfg_ack, count));
      if (count == 2)
        cfg_req = 1'b0;
    end
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;
    cfg_addr = 8'hxx;

    // Not taken again
    for (int count = 1; count <= 8; count++) begin
      @(negedge cfg_clk);
      if (cfg_ack !== 1'b0)
        fail($sformatf("%s: cfg_ack is %b %0d cfg_clk edges after the release, with no request since", what, cfg_ack,
                       count));
    end
    if (cfg_ack_rises - rises > 1)
      fail($sformatf("%s: cfg_ack rose %0d times for one cfg_req", what, cfg_ack_rises - rises));
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, $sformatf("%s, then a fresh read", what));
  endtask

  // A requester that shares cfg_rst_n drives a GEOMETRY write at the edge the reset falls, with
  // cfg_req still high, and drops cfg_req two cfg_clk edges before the release. No request is raised
  // after it, so GEOMETRY must keep its value. Words that follow the inputs at the first reset edge
  // are decoded under the level that the gpu_clk side still sees. A load at a later reset edge
  // passes here, because the gpu_clk side has dropped the level a cfg_clk cycle before it.
  task automatic words_changed_at_cfg_reset(input int delay, input logic waiting_switch);
    logic [31:0] kept;
    logic [31:0] expected;
    logic [31:0] data;
    logic [31:0] layout;
    string held;
    string outcome;

    kept = 32'(3 + delay % 4);
    expected = fault("cfg_reset_words") ? kept ^ 32'h1 : kept;
    held = waiting_switch ? "waiting SWITCH write" : "read";
    cfg_write_register(REG_GEOMETRY, kept);
    wait_quiet();

    // Old request, a SWITCH write for slot 1 behind slot 0's switch or a read of ID
    if (waiting_switch)
      cfg_write_register(REG_SWITCH, {30'd0, !planned_planar[0], 1'b0});
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = waiting_switch;
    cfg_addr = waiting_switch ? REG_SWITCH : REG_ID;
    cfg_wdata = waiting_switch ? {30'd0, !planned_planar[1], 1'b1} : 32'h0;
    repeat (delay) @(negedge cfg_clk);
    if (waiting_switch && cfg_ack !== 1'b0)
      fail("SWITCH write for slot 1 acknowledged while slot 0 switches");

    // Reset with new words under the held request
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = REG_GEOMETRY;
    cfg_wdata = {28'd0, ~kept[3:0]};
    repeat (2) @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'hxx;
    cfg_wdata = 32'hxxxxxxxx;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;

    // Nothing raised, so nothing acknowledged
    repeat (8) @(negedge cfg_clk);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack is %b after a cfg reset with no request raised since", cfg_ack));
    cfg_read_register(REG_GEOMETRY, data);
    if (data !== expected)
      fail($sformatf("GEOMETRY reads %h after a cfg reset that changed the words to a write of %h under a %s, expected %h",
                     data, ~kept[3:0], held, expected));

    // Slot 0 ends switched, slot 1 either way
    outcome = "not raised";
    if (waiting_switch) begin
      outcome = "not made";
      wait_switch_idle();
      cfg_read_register(REG_LAYOUT, layout);
      if (layout[0] !== planned_planar[0] || $isunknown(layout[1]) || layout[31:2] !== 30'd0)
        fail($sformatf("LAYOUT reads %h after a cfg reset changed the words under a waiting SWITCH write of slot 1, slot 0 planned %b",
                       layout, planned_planar[0]));
      if (layout[1] !== planned_planar[1]) begin
        model.transpose(1'b1);
        planned_planar[1] = layout[1];
        outcome = "made";
      end
    end
    $display("cfg reset %0d cfg_clk cycles into a %s, new words at the reset: GEOMETRY read %h, the SWITCH write was %s",
             delay, held, data, outcome);
  endtask

  // Slot 0 switches and a SWITCH write for slot 1 waits behind it with cfg_ack low. cfg_rst_n alone
  // is then low for four cfg_clk edges, and a read is raised in the first cfg_clk cycle after the
  // release, then a write. Both must complete as on a new port. Whether the abandoned write for
  // slot 1 is carried out is free.
  task automatic waiting_switch_cut_by_cfg_reset(input int delay);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] layout;
    string outcome;

    cfg_write_register(REG_GEOMETRY, 32'(9 + delay % 2));
    wait_quiet();
    cfg_write_register(REG_SWITCH, {30'd0, !planned_planar[0], 1'b0});

    // Slot 1's request, held until the gpu_clk side is surely waiting on it
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = REG_SWITCH;
    cfg_wdata = {30'd0, !planned_planar[1], 1'b1};
    repeat (delay) @(negedge cfg_clk);
    if (cfg_ack !== 1'b0)
      fail("SWITCH write for slot 1 acknowledged while slot 0 switches");
    expected = {28'd0, model.geometry[1], model.geometry[0]};
    if (fault("cfg_reset_read"))
      expected ^= 32'h1;

    // cfg reset alone
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;

    // Read in the first cycle after the release, then a write
    cfg_access(1'b0, REG_GEOMETRY, 32'h0, data, 1'b1);
    if (data !== expected)
      fail($sformatf("GEOMETRY read in the first cfg_clk cycle after a cfg reset that cut a waiting SWITCH write reads %h, expected %h",
                     data, expected));
    cfg_write_register(REG_GEOMETRY, 32'h6);
    expect_register(REG_GEOMETRY, 32'hFFFF_FFFF, fault("cfg_reset_write") ? 32'h7 : 32'h6,
                    "GEOMETRY written after a cfg reset that cut a waiting SWITCH write");

    // Slot 0 ends switched, slot 1 either way
    wait_switch_idle();
    cfg_read_register(REG_LAYOUT, layout);
    if (layout[0] !== planned_planar[0] || $isunknown(layout[1]) || layout[31:2] !== 30'd0)
      fail($sformatf("LAYOUT reads %h after a cfg reset cut a waiting SWITCH write of slot 1, slot 0 planned %b",
                     layout, planned_planar[0]));
    outcome = "not made";
    if (layout[1] !== planned_planar[1]) begin
      model.transpose(1'b1);
      planned_planar[1] = layout[1];
      outcome = "made";
    end
    $display("cfg reset %0d cfg_clk cycles into a waiting SWITCH write: the write was %s, GEOMETRY read %h after the release",
             delay, outcome, data);
  endtask

  // REGISTER READ MET BY A GPU RESET
  // A read raised phase_ns after a rising cfg_clk edge, and a gpu_clk reset of four edges that falls
  // delay edges later. The read either completes with the acknowledge already crossing or is made
  // again after the reset, so cfg_rdata must hold one of the two words, unchanged, for as long as
  // cfg_ack is high. A read made again cannot be acknowledged within a cfg_clk period of the
  // release, since its acknowledge still has to pass two cfg_clk flops, so an earlier cfg_ack must
  // carry the word from before the reset.
  task automatic read_cut_by_reset(input logic [7:0] index, input logic [31:0] earlier, input logic [31:0] later,
                                   input int delay, input real phase_ns, output int ack_edges,
                                   output logic [31:0] word);
    int request_edge;
    int count;
    realtime release_time;
    realtime ack_time;
    string what;

    what = $sformatf("read of register %0d, gpu reset %0d edges after cfg_req, cfg_req %0.1f ns after cfg_clk rose",
                     index, delay, phase_ns);
    ack_edges = -1;
    word = 'x;
    @(posedge cfg_clk);
    #(phase_ns);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = index;
    cfg_wdata = 32'h0;
    request_edge = edge_count;
    fork
      begin
        wait_cycles(delay - 1);
        gpu_reset_pulse(4);
        release_time = $realtime;
      end
      begin
        count = 0;
        do begin
          @(negedge cfg_clk);
          count++;
        end while (cfg_ack !== 1'b1 && count < CFG_TIMEOUT);
        if (cfg_ack !== 1'b1)
          fail($sformatf("%s: no cfg_ack in %0d cfg_clk cycles", what, CFG_TIMEOUT));
        else begin
          ack_edges = edge_count - request_edge;
          ack_time = cfg_ack_rise_time;
          word = cfg_rdata;
        end
        cfg_req = 1'b0;
        cfg_addr = 8'hxx;
        count = 0;
        while (cfg_ack === 1'b1 && count < CFG_TIMEOUT) begin
          if (cfg_rdata !== earlier && cfg_rdata !== later)
            fail($sformatf("%s: cfg_rdata is %h while cfg_ack is high, expected %h or %h", what, cfg_rdata, earlier,
                           later));
          else if (cfg_rdata !== word)
            fail($sformatf("%s: cfg_rdata changed from %h to %h while cfg_ack was high", what, word, cfg_rdata));
          @(negedge cfg_clk);
          count++;
        end
        if (cfg_ack !== 1'b0)
          fail($sformatf("%s: cfg_ack did not fall after cfg_req fell", what));
      end
    join
    if (ack_edges >= 0 && ack_time < release_time + cfg_period_ns && word !== earlier) begin
      string when;
      if (ack_time < release_time)
        when = $sformatf("%0.3f ns before gpu_rst_n rose", release_time - ack_time);
      else
        when = $sformatf("%0.3f ns after gpu_rst_n rose", ack_time - release_time);
      fail($sformatf("%s: cfg_ack rose %s, too soon for a read made after the reset, with %h, expected %h", what, when,
                     word, earlier));
    end
    wait_ready();
    wait_cycles(4);
  endtask

  task automatic run_reset_read();
    localparam int PHASES = 5;
    int ack_edges;
    logic [31:0] word;
    logic [31:0] geometry;
    string acks;
    string words;

    // ID is the same on both sides of the reset
    for (int delay = 4; delay <= 22; delay++) begin
      acks = "";
      words = "";
      for (int phase = 0; phase < PHASES; phase++) begin
        read_cut_by_reset(REG_ID, ID_VALUE, ID_VALUE, delay, 0.1 + 0.8 * phase, ack_edges, word);
        acks = {acks, $sformatf(" %0d", ack_edges)};
        words = {words, $sformatf(" %h", word)};
      end
      $display("ID read, gpu reset %0d edges after cfg_req: cfg_ack at%s edges, read%s", delay, acks, words);
    end

    // GEOMETRY is cleared by the reset, so either word may come back
    for (int delay = 4; delay <= 22; delay++) begin
      acks = "";
      words = "";
      for (int phase = 0; phase < PHASES; phase++) begin
        geometry = 32'(1 + (3 * delay + phase) % 15);
        cfg_write_register(REG_GEOMETRY, geometry);
        read_cut_by_reset(REG_GEOMETRY, geometry, 32'h0, delay, 0.1 + 0.8 * phase, ack_edges, word);
        acks = {acks, $sformatf(" %0d", ack_edges)};
        words = {words, $sformatf(" %h/%h", word, geometry)};
      end
      $display("GEOMETRY read, gpu reset %0d edges after cfg_req: cfg_ack at%s edges, read/written%s", delay, acks,
               words);
    end

    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the reset sweep");
    expect_register(REG_GEOMETRY, 32'hFFFF_FFFF, 32'h0, "GEOMETRY after the reset sweep");
  endtask

  // LAYOUT SWITCH WITH A RENDER BACKLOG
  int backlog_row = 0;

  // Conflict-free loads of both slots and partial render writes to new rows of one bank, each
  // offered every cycle. After backlog cycles a SWITCH write is raised just after a rising cfg_clk
  // edge. From cfg_ack on only loads of the switched slot are offered, one a cycle, and the switch
  // time is taken as in switch_with_load.
  task automatic switch_backlog_case(input logic slot, input int backlog, input int bank, output int cycles);
    logic target;
    logic render_slot;
    logic [31:0] unused;
    int start;
    int request_edge;
    int first_load;
    int count;

    target = !planned_planar[slot];
    render_slot = planned_planar[slot] ? !slot : slot;
    if (planned_planar[render_slot])
      fail("switch backlog case: no slot in the pixel layout to render to");
    cycles = -1;
    wait_quiet();
    wait_cycles(16);

    // Both streams start at one edge
    start = edge_count + 4;
    for (int i = 0; i < 160; i++) begin
      void'(push_render(render_slot, pixel_at(render_slot, {4'((backlog_row / 8) % 8), 3'(backlog_row % 8), 3'(bank)}),
                        source.bits256(), 32'h0F0F_0F0F, 0, i == 0 ? start : 0));
      backlog_row++;
      void'(push_load_group(1'(source.below(2)), source.below(8), source.below(8), source.below(4), 0,
                            i == 0 ? start : 0));
    end
    while (edge_count < start + backlog)
      @(negedge gpu_clk);

    @(posedge cfg_clk);
    #0.01;
    cfg_ack_seen = 1'b0;
    fork
      cfg_access(1'b1, REG_SWITCH, {30'd0, target, slot}, unused, 1'b1);
      begin
        while (!cfg_ack_seen)
          @(negedge gpu_clk);
        request_edge = cfg_request_edge;

        // Offers still up are withdrawn only while both ports are held, so that none is taken.
        count = 0;
        while ((rnd_ready !== 1'b0 || cmp_ready !== 1'b0) && count < SWITCH_LIMIT) begin
          @(negedge gpu_clk);
          count++;
        end
        if (rnd_ready !== 1'b0 || cmp_ready !== 1'b0)
          fail($sformatf("ports not held after cfg_ack of a SWITCH write of slot %0d", slot));
        render_queue.delete();
        access_queue.delete();
        render_presenting = 1'b0;
        access_presenting = 1'b0;
        rnd_valid = 1'b0;
        cmp_valid = 1'b0;
        first_load = next_id;
        for (int i = 0; i < 32; i++)
          void'(push_load_group(slot, source.below(8), source.below(8), source.below(4)));
        while (!accepted_edge.exists(first_load) && edge_count - request_edge < 2 * SWITCH_LIMIT)
          @(negedge gpu_clk);
      end
    join
    if (!accepted_edge.exists(first_load))
      fail($sformatf("no load of slot %0d taken %0d cycles after a SWITCH write", slot, 2 * SWITCH_LIMIT));
    else
      cycles = accepted_edge[first_load] - request_edge;
    wait_quiet();
  endtask

  task automatic run_switch_backlog(output int worst);
    int cycles;
    int over;
    int cases;
    logic slot;
    string layout;

    push_fill_blocks(1'b0, 0, 8);
    push_fill_blocks(1'b1, 0, 8);
    wait_quiet();

    // Each slot to planar and back, with 40 to 47 cycles of backlog
    worst = 0;
    over = 0;
    cases = 0;
    for (int backlog = 40; backlog < 48; backlog++)
      for (int step = 0; step < 4; step++) begin
        int bank;
        slot = step / 2;
        bank = (4 * backlog + step) % 8;
        switch_backlog_case(slot, backlog, bank, cycles);
        layout = "pixel";
        if (planned_planar[slot])
          layout = "planar";
        $display("switch of slot %0d to %s after %0d cycles of render writes to bank %0d: %0d cycles", slot, layout,
                 backlog, bank, cycles);
        cases++;
        if (cycles > worst)
          worst = cycles;
        if (cycles > SWITCH_LIMIT) begin
          over++;
          fail($sformatf("layout switch of slot %0d with a render backlog in bank %0d took %0d cycles (limit %0d)", slot,
                         bank, cycles, SWITCH_LIMIT));
        end
      end
    $display("switches with a render backlog: %0d of %0d over %0d cycles", over, cases, SWITCH_LIMIT);

    push_check_blocks(1'b0, 0, 8);
    push_check_blocks(1'b1, 0, 8);
    wait_quiet();
    $display("worst switch with a render backlog: %0d cycles", worst);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if ($value$plusargs("bench_fault=%s", bench_fault))
      $display("bench fault %s: one expected value is shifted", bench_fault);
    source = new(seed);
    model = new();
    for (int region = 0; region < 32; region++)
      region_last_render[region] = -100000;
    planned_planar[0] = 1'b0;
    planned_planar[1] = 1'b0;
    $display("run %s seed %0d", test_name, seed);
    start_run();
    case (test_name)
      "workload":      run_workload();
      "conflict":      run_conflict();
      "barrier":       run_barrier();
      "store":         run_store();
      "store_rate":    run_store_rate();
      "review":        run_review();
      "switch":        run_switch();
      "second_review": run_second_review();
      "geometry":      run_geometry();
      "registers":     run_registers();
      "reset_gpu":     begin
        run_reset_gpu();
        run_reset_read();
      end
      "reset_cfg":     run_reset_cfg();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    expect_register(REG_STATUS, 32'hFFFF_FFFF, {31'd0, expect_render_error}, "STATUS at the end of the run");
    $display("FIGURE cycles %0d", edge_count);
    $display("render writes %0d, compute accesses %0d, loads checked %0d, beats %0d", render_accepted,
             access_accepted, loads_checked, beats_checked);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
