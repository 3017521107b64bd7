// Reference model of the tile memory at byte level, in both layouts.
package tlt_ref_model;
  timeunit 1ns;
  timeprecision 1ps;

  // TYPES
  typedef struct packed {
    logic [2:0] bank;
    logic [7:0] row;                     // {slot, row within slot}
    logic [2:0] word;
    logic [4:0] region;                  // {slot, block}
  } location_t;

  typedef struct packed {
    logic [4:0] x;
    logic [4:0] y;
    logic [1:0] sample;
    logic [2:0] att;
  } lane_t;

  typedef struct {
    int         edge_number;
    logic [7:0] row;
    logic [2:0] bank;
    logic [255:0] data;
    logic [31:0] be;
  } render_event_t;

  typedef lane_t [15:0] lanes_t;

  // RENDER PATH TIMING
  // Edges after acceptance at which a render write to an idle bank with no pending row lands.
  localparam int RENDER_WRITE_EDGE = 5;   // whole quarters, written into the SRAM
  localparam int RENDER_FILL_EDGE  = 6;   // part of a quarter, read at 5 and merged into the pending row
  // Whole-row writes to one bank, accepted back to back
  localparam int ONE_BANK_WRITES = 3;
  localparam int ONE_BANK_CYCLES = 5;

  // Beat of a one-pass load of a region that a render write holds, by edges after the write's
  // acceptance. The retire is registered at the landing edge and again at the top, the counter
  // clears at the next edge, the remap stage sees that a cycle ahead, and the pass issues one edge
  // later and returns four after that. A load accepted later than that returns at 6 as usual.
  function automatic int barrier_beat_edge(int landing_edge, int load_edge);
    int released;
    released = landing_edge + 3 + 4;
    return (load_edge + 6 > released) ? load_edge + 6 : released;
  endfunction

  // STIMULUS SOURCE
  // A xorshift generator of the bench's own, so that runs repeat whatever seeds the simulator uses.
  class random_source;
    logic [31:0] state;

    function new(int seed);
      state = 32'h2545F491 ^ seed;
      if (state == 32'h0)
        state = 32'h2545F491;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function logic [255:0] bits256();
      logic [255:0] data;
      for (int i = 0; i < 8; i++)
        data[32 * i +: 32] = next();
      return data;
    endfunction

    function logic [511:0] bits512();
      return {bits256(), bits256()};
    endfunction
  endclass

  // TILE MEMORY MODEL
  class memory_model;

    // SLOT STATE
    logic [1:0] geometry [2];
    logic       planar [2];

    // MEMORY
    // Every byte of the tile memory, indexed {row, bank, byte within the row}. A byte is known once
    // written. A byte whose last store and a later render write may land in either order keeps the
    // other outcome as its alternative. Loop bounds are variables so that simulators keep the loops.
    int unsigned memory_bytes = 65536;
    logic [7:0] value [65536];
    logic       known [65536];
    logic [7:0] alternative [65536];
    logic       alternative_ok [65536];
    logic [7:0] store_value [65536];     // the last store's byte
    int         free_until [65536];      // render writes up to this edge may land under that store
    logic       touched [2048];            // {row, bank} written since the last switch

    // Values a byte has held since it was last surely in the SRAM (at the last switch), for a reset
    // that may lose any write not yet there. An open byte had no known value when first written.
    logic [7:0] held [int unsigned][$];
    logic       held_open [int unsigned];
    logic       constrained [65536];       // unknown after a reset, but one of its held values

    render_event_t history [$];

    function new();
      clear_all();
    endfunction

    function int unsigned byte_index(logic [7:0] row, logic [2:0] bank, int k);
      return {16'd0, row, bank, k[4:0]};
    endfunction

    // STATE SET-UP
    function void clear_all();
      for (int unsigned i = 0; i < memory_bytes; i++) begin
        value[i] = 8'h00;
        known[i] = 1'b0;
        alternative[i] = 8'h00;
        alternative_ok[i] = 1'b0;
        store_value[i] = 8'h00;
        free_until[i] = -1000000;
        constrained[i] = 1'b0;
      end
      held.delete();
      held_open.delete();
      for (int unsigned i = 0; i < memory_bytes / 32; i++)
        touched[i] = 1'b0;
      geometry[0] = 2'd0;
      geometry[1] = 2'd0;
      planar[0] = 1'b0;
      planar[1] = 1'b0;
      history.delete();
    endfunction

    // A gpu_clk reset keeps the SRAM but may lose any write not yet in it. A byte written since the
    // last layout switch then holds one of the values it has had since, and any other byte keeps its
    // value.
    function void gpu_reset();
      for (int unsigned i = 0; i < memory_bytes; i++)
        if (touched[i / 32]) begin
          if (held_open.exists(i)) begin
            known[i] = 1'b0;
            constrained[i] = 1'b0;
          end else if (held.exists(i)) begin
            known[i] = 1'b0;
            constrained[i] = 1'b1;
          end
          alternative_ok[i] = 1'b0;
        end
      for (int unsigned i = 0; i < memory_bytes / 32; i++)
        touched[i] = 1'b0;
      geometry[0] = 2'd0;
      geometry[1] = 2'd0;
      planar[0] = 1'b0;
      planar[1] = 1'b0;
      history.delete();
    endfunction

    function void forget_slot(logic slot);
      for (int unsigned i = 0; i < memory_bytes / 2; i++) begin
        int unsigned b;
        b = {slot, i[14:0]};
        known[b] = 1'b0;
        alternative_ok[b] = 1'b0;
        constrained[b] = 1'b0;
        held.delete(b);
        held_open.delete(b);
      end
    endfunction

    function void note_write(int unsigned b, logic [7:0] new_value);
      logic [7:0] values [$];
      if (!held.exists(b) && !held_open.exists(b)) begin
        if (known[b])
          held[b].push_back(value[b]);
        else if (!constrained[b])
          held_open[b] = 1'b1;
      end
      if (held_open.exists(b))
        return;
      values = held[b];
      foreach (values[i])
        if (values[i] === new_value)
          return;
      held[b].push_back(new_value);
    endfunction

    // A byte that a reset left unknown must read as one of the values it has held.
    function logic byte_possible(location_t location, int k, logic [7:0] got);
      int unsigned b;
      logic [7:0] values [$];
      b = byte_index(location.row, location.bank, 4 * location.word + k);
      if (known[b] || !constrained[b])
        return 1'b1;
      values = held[b];
      foreach (values[i])
        if (values[i] === got)
          return 1'b1;
      return 1'b0;
    endfunction

    function void forget_row(logic [7:0] row, logic [2:0] bank);
      touched[{row, bank}] = 1'b1;
    endfunction

    // REMAP
    function logic [9:0] pixel_index(logic [1:0] code, logic [4:0] x, logic [4:0] y, logic [1:0] sample);
      case (code)
        2'd1: return {sample[0], y[3], x[4:3], y[2:0], x[2:0]};
        2'd2: return {sample[1:0], y[3], x[3], y[2:0], x[2:0]};
        default: return {y[4:3], x[4:3], y[2:0], x[2:0]};
      endcase
    endfunction

    // Coordinates of pixel-sample p; bits that the geometry ignores come from filler.
    function lane_t coordinates(logic [1:0] code, logic [9:0] p, logic [2:0] att, logic [11:0] filler);
      lane_t lane;
      lane.att = att;
      case (code)
        2'd1: begin
          lane.x = {p[7:6], p[2:0]};
          lane.y = {filler[0], p[8], p[5:3]};
          lane.sample = {filler[1], p[9]};
        end
        2'd2: begin
          lane.x = {filler[2], p[6], p[2:0]};
          lane.y = {filler[3], p[7], p[5:3]};
          lane.sample = p[9:8];
        end
        default: begin
          lane.x = {p[7:6], p[2:0]};
          lane.y = {p[9:8], p[5:3]};
          lane.sample = filler[5:4];
        end
      endcase
      return lane;
    endfunction

    function location_t locate(logic slot, lane_t lane);
      location_t location;
      logic [9:0] p;
      p = pixel_index(geometry[slot], lane.x, lane.y, lane.sample);
      location.bank = p[2:0];
      location.region = {slot, p[9:6]};
      if (planar[slot]) begin
        location.row = {slot, p[9:6], lane.att};
        location.word = p[5:3];
      end else begin
        location.row = {slot, p[9:6], p[5:3]};
        location.word = lane.att;
      end
      return location;
    endfunction

    // CONFLICT PASSES
    // Each pass takes, in every bank, the pending lanes on the row of that bank's lowest pending lane.
    function int plan_passes(location_t location [16], logic [15:0] lanes, output logic [15:0] passes [16]);
      logic [15:0] pending;
      int count;
      pending = lanes;
      count = 0;
      for (int i = 0; i < 16; i++)
        passes[i] = 16'h0000;
      while (pending != 16'h0000) begin
        logic [15:0] pass;
        pass = 16'h0000;
        for (int bank = 0; bank < 8; bank++) begin
          int lowest;
          lowest = -1;
          for (int lane = 15; lane >= 0; lane--)
            if (pending[lane] && location[lane].bank == bank[2:0])
              lowest = lane;
          if (lowest >= 0)
            for (int lane = 0; lane < 16; lane++)
              if (pending[lane] && location[lane].bank == bank[2:0] && location[lane].row == location[lowest].row)
                pass[lane] = 1'b1;
        end
        passes[count] = pass;
        count++;
        pending &= ~pass;
      end
      return count;
    endfunction

    // A store pass that writes part of some quarter in any bank needs a read-modify-write.
    function logic pass_needs_merge(location_t location [16], logic [15:0] pass, logic [63:0] be);
      logic [31:0] covered [8];
      for (int bank = 0; bank < 8; bank++)
        covered[bank] = 32'h0;
      for (int lane = 0; lane < 16; lane++)
        if (pass[lane])
          covered[location[lane].bank][4 * location[lane].word +: 4] |= be[4 * lane +: 4];
      for (int bank = 0; bank < 8; bank++)
        for (int quarter = 0; quarter < 4; quarter++)
          if (covered[bank][8 * quarter +: 8] != 8'h00 && covered[bank][8 * quarter +: 8] != 8'hFF)
            return 1'b1;
      return 1'b0;
    endfunction

    // WRITES
    function logic render_dropped(logic slot);
      return planar[slot];
    endfunction

    function void apply_render(int edge_number, logic slot, lane_t pixel, logic [255:0] data, logic [31:0] be);
      location_t location;
      render_event_t entry;
      location = locate(slot, pixel);
      for (int k = 0; k < 32; k++)
        if (be[k]) begin
          int unsigned b;
          b = byte_index(location.row, location.bank, k);
          note_write(b, data[8 * k +: 8]);
          value[b] = data[8 * k +: 8];
          known[b] = 1'b1;
          alternative[b] = store_value[b];
          alternative_ok[b] = (edge_number <= free_until[b]);
        end
      touched[{location.row, location.bank}] = 1'b1;
      entry.edge_number = edge_number;
      entry.row = location.row;
      entry.bank = location.bank;
      entry.data = data;
      entry.be = be;
      history.push_back(entry);
      while (history.size() > 0 && history[0].edge_number < edge_number - 8192)
        void'(history.pop_front());
    endfunction

    // Stores go in lane order, so the higher lane wins on a shared word. A render write accepted
    // within the store's window may land on either side of it, so it keeps the store's byte as the
    // alternative.
    function void apply_store(int edge_number, int window, location_t location, logic [31:0] data, logic [3:0] be);
      for (int k = 0; k < 4; k++)
        if (be[k]) begin
          int unsigned b;
          b = byte_index(location.row, location.bank, 4 * location.word + k);
          note_write(b, data[8 * k +: 8]);
          value[b] = data[8 * k +: 8];
          known[b] = 1'b1;
          alternative_ok[b] = 1'b0;
          store_value[b] = data[8 * k +: 8];
          free_until[b] = edge_number + window;
        end
      touched[{location.row, location.bank}] = 1'b1;
    endfunction

    // READS
    function void read_word(location_t location, output logic [31:0] data, output logic [3:0] data_known,
                                      output logic [31:0] other, output logic [3:0] other_ok);
      for (int k = 0; k < 4; k++) begin
        int unsigned b;
        b = byte_index(location.row, location.bank, 4 * location.word + k);
        data[8 * k +: 8] = value[b];
        data_known[k] = known[b];
        other[8 * k +: 8] = alternative[b];
        other_ok[k] = alternative_ok[b];
      end
    endfunction

    // A returned word matches the value at acceptance with the render writes to its row that were
    // accepted in (after_edge, until_edge] applied in acceptance order up to some point. A pass sees
    // a render write whole or not at all, so a word that mixes two such points is torn. A byte whose
    // store may land on either side of a render write also matches its alternative.
    function logic word_matches(logic [31:0] got, location_t location, logic [31:0] base, logic [3:0] base_known,
                                          logic [31:0] other, logic [3:0] other_ok, int after_edge, int until_edge);
      logic [31:0] candidate;
      logic [3:0] from_base;
      candidate = base;
      from_base = 4'hF;
      if (word_fits(got, candidate, from_base, base_known, other, other_ok))
        return 1'b1;
      foreach (history[i])
        if (history[i].edge_number > after_edge && history[i].edge_number <= until_edge &&
            history[i].row == location.row && history[i].bank == location.bank &&
            history[i].be[4 * location.word +: 4] != 4'h0) begin
          for (int k = 0; k < 4; k++)
            if (history[i].be[4 * location.word + k]) begin
              candidate[8 * k +: 8] = history[i].data[32 * location.word + 8 * k +: 8];
              from_base[k] = 1'b0;
            end
          if (word_fits(got, candidate, from_base, base_known, other, other_ok))
            return 1'b1;
        end
      return 1'b0;
    endfunction

    function logic word_fits(logic [31:0] got, logic [31:0] candidate, logic [3:0] from_base, logic [3:0] base_known,
                             logic [31:0] other, logic [3:0] other_ok);
      for (int k = 0; k < 4; k++) begin
        logic [7:0] byte_got;
        byte_got = got[8 * k +: 8];
        if (!from_base[k]) begin
          if (byte_got !== candidate[8 * k +: 8])
            return 1'b0;
        end else if (base_known[k] && byte_got !== candidate[8 * k +: 8] &&
                     !(other_ok[k] && byte_got === other[8 * k +: 8]))
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // LAYOUT SWITCH
    // The switch transposes every 8x8 word block of the slot in place, in each bank: byte k of word j
    // in row i changes place with byte k of word i in row j.
    function void transpose(logic slot);
      for (int unsigned step = 0; step < memory_bytes / 2; step++) begin
        logic [3:0] block;
        logic [2:0] i;
        logic [2:0] bank;
        logic [2:0] j;
        logic [1:0] k;
        int unsigned here;
        int unsigned there;
        logic [7:0] swap_value;
        logic swap_known;
        logic [7:0] swap_other;
        logic swap_other_ok;
        int swap_free;
        logic [7:0] swap_store;
        {block, i, bank, j, k} = step[14:0];
        if (j <= i)
          continue;
        here = byte_index({slot, block, i}, bank, int'({j, k}));
        there = byte_index({slot, block, j}, bank, int'({i, k}));
        swap_value = value[here];
        swap_known = known[here];
        swap_other = alternative[here];
        swap_other_ok = alternative_ok[here];
        swap_free = free_until[here];
        swap_store = store_value[here];
        value[here] = value[there];
        known[here] = known[there];
        alternative[here] = alternative[there];
        alternative_ok[here] = alternative_ok[there];
        free_until[here] = free_until[there];
        store_value[here] = store_value[there];
        value[there] = swap_value;
        known[there] = swap_known;
        alternative[there] = swap_other;
        alternative_ok[there] = swap_other_ok;
        free_until[there] = swap_free;
        store_value[there] = swap_store;
      end
      planar[slot] = !planar[slot];
      for (int unsigned i = 0; i < memory_bytes / 32; i++)
        touched[i] = 1'b0;
      for (int unsigned i = 0; i < memory_bytes; i++)
        constrained[i] = 1'b0;
      held.delete();
      held_open.delete();
      history.delete();
    endfunction

    // LANE BUILDERS
    // Coordinates of pixel-sample p; bits that the slot's geometry ignores are random.
    function lane_t lane_at(logic slot, logic [9:0] p, logic [2:0] att, random_source source);
      logic [31:0] filler;
      filler = source.next();
      return coordinates(geometry[slot], p, att, filler[11:0]);
    endfunction

    // A lane that reaches a given bank, row within the block and word, in the given layout.
    function lane_t lane_for(logic slot, logic planar_view, int block, int row, int word, int bank,
                             random_source source);
      if (planar_view)
        return lane_at(slot, {block[3:0], word[2:0], bank[2:0]}, row[2:0], source);
      return lane_at(slot, {block[3:0], row[2:0], bank[2:0]}, word[2:0], source);
    endfunction

    // An aligned 8x2 group in one attachment: in the planar layout each bank gets one whole quarter.
    function lanes_t planar_group(logic slot, int block, int quarter, int att, random_source source);
      lanes_t lane;
      for (int l = 0; l < 16; l++)
        lane[l] = lane_at(slot, {block[3:0], quarter[1:0], l[3], l[2:0]}, att[2:0], source);
      return lane;
    endfunction

    // Eight pixels of one pixel row with two attachments each: one quarter a bank in the pixel layout.
    function lanes_t pixel_group(logic slot, int block, int y_row, int att_pair, random_source source);
      lanes_t lane;
      for (int l = 0; l < 16; l++)
        lane[l] = lane_at(slot, {block[3:0], y_row[2:0], l[2:0]}, {att_pair[1:0], l[3]}, source);
      return lane;
    endfunction

    // Every active lane anywhere in the given blocks and rows.
    function lanes_t random_lanes(logic slot, logic planar_view, int first_block, int blocks, int rows,
                                  random_source source);
      lanes_t lane;
      for (int l = 0; l < 16; l++)
        lane[l] = lane_for(slot, planar_view, first_block + source.below(blocks), source.below(rows),
                           source.below(8), source.below(8), source);
      return lane;
    endfunction

  endclass

endpackage
