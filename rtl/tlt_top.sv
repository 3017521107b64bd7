// Tile-memory layout-transform unit: eight banks under the top pipelines.
module tlt_top (
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [72:0]  scan_in,       // the top's own chains are stitched in the layout flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [72:0]  scan_out,
  input  logic         rnd_valid,
  input  logic         rnd_slot,
  input  logic [4:0]   rnd_x,
  input  logic [4:0]   rnd_y,
  input  logic [1:0]   rnd_sample,
  input  logic [255:0] rnd_wdata,
  input  logic [31:0]  rnd_be,
  output logic         rnd_ready,
  input  logic         cmp_valid,
  input  logic         cmp_write,
  input  logic         cmp_slot,
  input  logic [15:0]  cmp_lanes,
  input  logic [79:0]  cmp_x,
  input  logic [79:0]  cmp_y,
  input  logic [31:0]  cmp_sample,
  input  logic [47:0]  cmp_att,
  input  logic [511:0] cmp_wdata,
  input  logic [63:0]  cmp_be,
  input  logic [5:0]   cmp_tag,
  output logic         cmp_ready,
  output logic         cmp_rvalid,
  output logic [15:0]  cmp_rlanes,
  output logic [5:0]   cmp_rtag,
  output logic [511:0] cmp_rdata,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  localparam int COMPUTE_WIDTH = 1 + 1 + 16 + 80 + 80 + 32 + 48 + 512 + 64 + 6;

  // RESETS
  logic gpu_reset_n;
  logic cfg_reset_n;

  // COMPUTE PIPELINE
  logic                     compute_stop;
  logic                     compute_in_valid;
  logic [COMPUTE_WIDTH-1:0] compute_in_data;
  logic                     compute_in_take;
  logic                     compute_in_empty;
  logic                     in_write;
  logic                     in_slot;
  logic [15:0]              in_lanes;
  logic [79:0]              in_x;
  logic [79:0]              in_y;
  logic [31:0]              in_sample;
  logic [47:0]              in_attachment;
  logic [511:0]             in_wdata;
  logic [63:0]              in_be;
  logic [5:0]               in_tag;
  logic                     in_partial;
  logic                     rm_valid;
  logic                     rm_first;
  logic                     rm_write;
  logic [5:0]               rm_tag;
  logic [15:0]              rm_pending;
  logic [47:0]              rm_bank;
  logic [127:0]             rm_row;
  logic [47:0]              rm_word;
  logic [511:0]             rm_wdata;
  logic [63:0]              rm_be;
  logic [7:0]               rm_partial;
  logic [119:0]             rm_same_bank;
  logic [119:0]             rm_pair_conflict;
  logic                     rm_conflict;
  logic                     compute_waiting;
  logic                     compute_late;
  logic                     issue;
  logic [15:0]              pass_lanes;
  logic                     render_hole;
  logic                     writeback_covered;
  logic                     is_pass;
  logic                     is_load;
  logic [15:0]              is_lanes;
  logic [5:0]               is_tag;
  logic                     pass_in_flight;

  // RENDER PIPELINE AND SCOREBOARD
  logic                     render_empty;
  logic                     render_increment;
  logic [4:0]               render_increment_region;
  logic                     render_drop;
  logic [4:0]               render_drop_region;
  logic [31:0]              region_busy;
  logic [31:0]              region_busy_next;
  logic                     scoreboard_idle;

  // REGISTERS AND SWITCH
  logic                     request_level;
  logic                     request_write;
  logic [7:0]               request_address;
  logic [31:0]              request_data;
  logic                     acknowledge_level;
  logic [31:0]              read_data;
  logic [3:0]               geometry;
  logic [1:0]               layout;
  logic                     switch_request;
  logic                     switch_accept;
  logic                     switch_hold;
  logic                     switch_busy;
  logic                     switch_target;
  logic                     quiet;
  logic                     sw_flush;
  logic                     sw_start;
  logic                     sw_slot;

  // BANK PORTS
  logic [7:0]               bank_cmp_valid;
  logic                     bank_cmp_write;
  logic [7:0]               bank_cmp_rmw;
  logic [63:0]              bank_cmp_row;
  logic [127:0]             bank_cmp_lanes;
  logic [47:0]              bank_cmp_word;
  logic [511:0]             bank_cmp_wdata;
  logic [63:0]              bank_cmp_be;
  logic [7:0]               bank_rnd_valid;
  logic [7:0]               bank_rnd_row;
  logic [255:0]             bank_rnd_wdata;
  logic [31:0]              bank_rnd_be;
  logic [7:0]               bank_rnd_afull;
  logic [7:0]               bank_rnd_pending;
  logic [7:0]               bank_ret_valid;
  logic [39:0]              bank_ret_region;
  logic [7:0]               bank_sw_idle;
  logic [511:0]             bank_rsp_data [8];

  // RESET SYNCHRONIZERS
  tlt_reset_sync u_gpu_reset (
    .clk       (gpu_clk),
    .rst_n_in  (gpu_rst_n),
    .rst_n_out (gpu_reset_n)
  );

  tlt_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_reset_n)
  );

  // TOP SCAN CHAINS
  assign scan_out[72:64] = 9'd0;

  // COMPUTE INPUT REGISTER
  // A hole is made behind a store that needs a write-back cycle, ahead of a forced
  // render cycle, and after any cycle in which an accepted access fell behind, so
  // that no load waits for more than one free cycle. An access held up by a
  // write-back whose hole is already made asks for no second one, so that partial
  // stores run at half rate, two back to back and then two holes.
  assign compute_stop = in_partial | render_hole | (compute_late & !writeback_covered) | switch_hold;

  tlt_top_skid #(
    .WIDTH (COMPUTE_WIDTH)
  ) u_compute_input (
    .clk       (gpu_clk),
    .rst_n     (gpu_reset_n),
    .scan_en   (scan_en),
    .in_valid  (cmp_valid),
    .in_ready  (cmp_ready),
    .in_data   ({cmp_write, cmp_slot, cmp_lanes, cmp_x, cmp_y, cmp_sample, cmp_att, cmp_wdata, cmp_be, cmp_tag}),
    .stop      (compute_stop),
    .out_valid (compute_in_valid),
    .out_data  (compute_in_data),
    .out_take  (compute_in_take),
    .empty     (compute_in_empty)
  );

  assign {in_write, in_slot, in_lanes, in_x, in_y, in_sample, in_attachment, in_wdata, in_be, in_tag} = compute_in_data;

  // COMPUTE REMAP
  tlt_top_compute_remap u_compute_remap (
    .clk              (gpu_clk),
    .rst_n            (gpu_reset_n),
    .scan_en          (scan_en),
    .in_valid         (compute_in_valid),
    .in_take          (compute_in_take),
    .in_write         (in_write),
    .in_slot          (in_slot),
    .in_lanes         (in_lanes),
    .in_x             (in_x),
    .in_y             (in_y),
    .in_sample        (in_sample),
    .in_attachment    (in_attachment),
    .in_wdata         (in_wdata),
    .in_be            (in_be),
    .in_tag           (in_tag),
    .geometry         (geometry),
    .planar           (layout),
    .region_busy      (region_busy),
    .region_busy_next (region_busy_next),
    .issue            (issue),
    .pass_lanes       (pass_lanes),
    .in_partial       (in_partial),
    .rm_valid         (rm_valid),
    .rm_first         (rm_first),
    .rm_write         (rm_write),
    .rm_tag           (rm_tag),
    .rm_pending       (rm_pending),
    .rm_bank          (rm_bank),
    .rm_row           (rm_row),
    .rm_word          (rm_word),
    .rm_wdata         (rm_wdata),
    .rm_be            (rm_be),
    .rm_partial       (rm_partial),
    .rm_same_bank     (rm_same_bank),
    .rm_conflict      (rm_pair_conflict),
    .conflict         (rm_conflict),
    .waiting          (compute_waiting),
    .late             (compute_late)
  );

  // COMPUTE ISSUE
  tlt_top_issue u_issue (
    .clk                 (gpu_clk),
    .rst_n               (gpu_reset_n),
    .scan_en             (scan_en),
    .rm_valid            (rm_valid),
    .rm_first            (rm_first),
    .rm_write            (rm_write),
    .rm_tag              (rm_tag),
    .rm_pending          (rm_pending),
    .rm_bank             (rm_bank),
    .rm_row              (rm_row),
    .rm_word             (rm_word),
    .rm_wdata            (rm_wdata),
    .rm_be               (rm_be),
    .rm_partial          (rm_partial),
    .rm_same_bank        (rm_same_bank),
    .rm_conflict         (rm_pair_conflict),
    .conflict            (rm_conflict),
    .waiting             (compute_waiting),
    .bank_render_pending (bank_rnd_pending),
    .in_partial          (in_partial),
    .issue               (issue),
    .pass_lanes          (pass_lanes),
    .render_hole         (render_hole),
    .writeback_covered   (writeback_covered),
    .cmp_valid           (bank_cmp_valid),
    .cmp_write           (bank_cmp_write),
    .cmp_rmw             (bank_cmp_rmw),
    .cmp_row             (bank_cmp_row),
    .cmp_lanes           (bank_cmp_lanes),
    .cmp_word            (bank_cmp_word),
    .cmp_wdata           (bank_cmp_wdata),
    .cmp_be              (bank_cmp_be),
    .is_pass             (is_pass),
    .is_load             (is_load),
    .is_lanes            (is_lanes),
    .is_tag              (is_tag)
  );

  // RESPONSE
  tlt_top_response u_response (
    .clk        (gpu_clk),
    .rst_n      (gpu_reset_n),
    .is_pass    (is_pass),
    .is_load    (is_load),
    .is_lanes   (is_lanes),
    .is_tag     (is_tag),
    .rsp_data   (bank_rsp_data),
    .in_flight  (pass_in_flight),
    .cmp_rvalid (cmp_rvalid),
    .cmp_rlanes (cmp_rlanes),
    .cmp_rtag   (cmp_rtag),
    .cmp_rdata  (cmp_rdata)
  );

  // RENDER
  tlt_top_render u_render (
    .clk              (gpu_clk),
    .rst_n            (gpu_reset_n),
    .scan_en          (scan_en),
    .rnd_valid        (rnd_valid),
    .rnd_ready        (rnd_ready),
    .rnd_slot         (rnd_slot),
    .rnd_x            (rnd_x),
    .rnd_y            (rnd_y),
    .rnd_sample       (rnd_sample),
    .rnd_wdata        (rnd_wdata),
    .rnd_be           (rnd_be),
    .geometry         (geometry),
    .planar           (layout),
    .hold             (switch_hold),
    .compute_waiting  (compute_waiting),
    .bank_afull       (bank_rnd_afull),
    .bank_valid       (bank_rnd_valid),
    .bank_row         (bank_rnd_row),
    .bank_wdata       (bank_rnd_wdata),
    .bank_be          (bank_rnd_be),
    .increment        (render_increment),
    .increment_region (render_increment_region),
    .drop             (render_drop),
    .drop_region      (render_drop_region),
    .empty            (render_empty)
  );

  // BARRIER SCOREBOARD
  tlt_top_scoreboard u_scoreboard (
    .clk              (gpu_clk),
    .rst_n            (gpu_reset_n),
    .increment        (render_increment),
    .increment_region (render_increment_region),
    .drop             (render_drop),
    .drop_region      (render_drop_region),
    .ret_valid        (bank_ret_valid),
    .ret_region       (bank_ret_region),
    .region_busy      (region_busy),
    .region_busy_next (region_busy_next),
    .idle             (scoreboard_idle)
  );

  // LAYOUT SWITCH
  assign quiet = !cmp_ready & !rnd_ready & compute_in_empty & !rm_valid & !pass_in_flight & render_empty & scoreboard_idle;

  tlt_top_switch u_switch (
    .clk            (gpu_clk),
    .rst_n          (gpu_reset_n),
    .request        (switch_request),
    .request_slot   (request_data[0]),
    .request_target (request_data[1]),
    .accept         (switch_accept),
    .quiet          (quiet),
    .bank_idle      (bank_sw_idle),
    .hold           (switch_hold),
    .sw_flush       (sw_flush),
    .sw_start       (sw_start),
    .sw_slot        (sw_slot),
    .layout         (layout),
    .busy           (switch_busy),
    .target         (switch_target)
  );

  // REGISTER PORT
  tlt_top_cfg_port u_cfg_port (
    .clk               (cfg_clk),
    .rst_n             (cfg_reset_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data)
  );

  tlt_top_registers u_registers (
    .clk               (gpu_clk),
    .rst_n             (gpu_reset_n),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data),
    .layout            (layout),
    .switch_busy       (switch_busy),
    .switch_slot       (sw_slot),
    .switch_target     (switch_target),
    .switch_accept     (switch_accept),
    .switch_request    (switch_request),
    .geometry          (geometry),
    .render_error_set  (render_drop)
  );

  // BANKS
  tlt_bank u_bank_0 (
    .gpu_clk     (gpu_clk),
    .gpu_rst_n   (gpu_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0]),
    .cmp_valid   (bank_cmp_valid[0]),
    .cmp_write   (bank_cmp_write),
    .cmp_rmw     (bank_cmp_rmw[0]),
    .cmp_row     (bank_cmp_row[7:0]),
    .cmp_lanes   (bank_cmp_lanes[15:0]),
    .cmp_word    (bank_cmp_word),
    .cmp_wdata   (bank_cmp_wdata),
    .cmp_be      (bank_cmp_be),
    .rnd_valid   (bank_rnd_valid[0]),
    .rnd_row     (bank_rnd_row),
    .rnd_wdata   (bank_rnd_wdata),
    .rnd_be      (bank_rnd_be),
    .rnd_afull   (bank_rnd_afull[0]),
    .rnd_pending (bank_rnd_pending[0]),
    .ret_valid   (bank_ret_valid[0]),
    .ret_region  (bank_ret_region[4:0]),
    .sw_flush    (sw_flush),
    .sw_start    (sw_start),
    .sw_slot     (sw_slot),
    .sw_idle     (bank_sw_idle[0]),
    .rsp_data    (bank_rsp_data[0])
  );

  tlt_bank u_bank_1 (
    .gpu_clk     (gpu_clk),
    .gpu_rst_n   (gpu_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .cmp_valid   (bank_cmp_valid[1]),
    .cmp_write   (bank_cmp_write),
    .cmp_rmw     (bank_cmp_rmw[1]),
    .cmp_row     (bank_cmp_row[15:8]),
    .cmp_lanes   (bank_cmp_lanes[31:16]),
    .cmp_word    (bank_cmp_word),
    .cmp_wdata   (bank_cmp_wdata),
    .cmp_be      (bank_cmp_be),
    .rnd_valid   (bank_rnd_valid[1]),
    .rnd_row     (bank_rnd_row),
    .rnd_wdata   (bank_rnd_wdata),
    .rnd_be      (bank_rnd_be),
    .rnd_afull   (bank_rnd_afull[1]),
    .rnd_pending (bank_rnd_pending[1]),
    .ret_valid   (bank_ret_valid[1]),
    .ret_region  (bank_ret_region[9:5]),
    .sw_flush    (sw_flush),
    .sw_start    (sw_start),
    .sw_slot     (sw_slot),
    .sw_idle     (bank_sw_idle[1]),
    .rsp_data    (bank_rsp_data[1])
  );

  tlt_bank u_bank_2 (
    .gpu_clk     (gpu_clk),
    .gpu_rst_n   (gpu_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .cmp_valid   (bank_cmp_valid[2]),
    .cmp_write   (bank_cmp_write),
    .cmp_rmw     (bank_cmp_rmw[2]),
    .cmp_row     (bank_cmp_row[23:16]),
    .cmp_lanes   (bank_cmp_lanes[47:32]),
    .cmp_word    (bank_cmp_word),
    .cmp_wdata   (bank_cmp_wdata),
    .cmp_be      (bank_cmp_be),
    .rnd_valid   (bank_rnd_valid[2]),
    .rnd_row     (bank_rnd_row),
    .rnd_wdata   (bank_rnd_wdata),
    .rnd_be      (bank_rnd_be),
    .rnd_afull   (bank_rnd_afull[2]),
    .rnd_pending (bank_rnd_pending[2]),
    .ret_valid   (bank_ret_valid[2]),
    .ret_region  (bank_ret_region[14:10]),
    .sw_flush    (sw_flush),
    .sw_start    (sw_start),
    .sw_slot     (sw_slot),
    .sw_idle     (bank_sw_idle[2]),
    .rsp_data    (bank_rsp_data[2])
  );

  tlt_bank u_bank_3 (
    .gpu_clk     (gpu_clk),
    .gpu_rst_n   (gpu_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .cmp_valid   (bank_cmp_valid[3]),
    .cmp_write   (bank_cmp_write),
    .cmp_rmw     (bank_cmp_rmw[3]),
    .cmp_row     (bank_cmp_row[31:24]),
    .cmp_lanes   (bank_cmp_lanes[63:48]),
    .cmp_word    (bank_cmp_word),
    .cmp_wdata   (bank_cmp_wdata),
    .cmp_be      (bank_cmp_be),
    .rnd_valid   (bank_rnd_valid[3]),
    .rnd_row     (bank_rnd_row),
    .rnd_wdata   (bank_rnd_wdata),
    .rnd_be      (bank_rnd_be),
    .rnd_afull   (bank_rnd_afull[3]),
    .rnd_pending (bank_rnd_pending[3]),
    .ret_valid   (bank_ret_valid[3]),
    .ret_region  (bank_ret_region[19:15]),
    .sw_flush    (sw_flush),
    .sw_start    (sw_start),
    .sw_slot     (sw_slot),
    .sw_idle     (bank_sw_idle[3]),
    .rsp_data    (bank_rsp_data[3])
  );

  tlt_bank u_bank_4 (
    .gpu_clk     (gpu_clk),
    .gpu_rst_n   (gpu_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:32]),
    .scan_out    (scan_out[39:32]),
    .cmp_valid   (bank_cmp_valid[4]),
    .cmp_write   (bank_cmp_write),
    .cmp_rmw     (bank_cmp_rmw[4]),
    .cmp_row     (bank_cmp_row[39:32]),
    .cmp_lanes   (bank_cmp_lanes[79:64]),
    .cmp_word    (bank_cmp_word),
    .cmp_wdata   (bank_cmp_wdata),
    .cmp_be      (bank_cmp_be),
    .rnd_valid   (bank_rnd_valid[4]),
    .rnd_row     (bank_rnd_row),
    .rnd_wdata   (bank_rnd_wdata),
    .rnd_be      (bank_rnd_be),
    .rnd_afull   (bank_rnd_afull[4]),
    .rnd_pending (bank_rnd_pending[4]),
    .ret_valid   (bank_ret_valid[4]),
    .ret_region  (bank_ret_region[24:20]),
    .sw_flush    (sw_flush),
    .sw_start    (sw_start),
    .sw_slot     (sw_slot),
    .sw_idle     (bank_sw_idle[4]),
    .rsp_data    (bank_rsp_data[4])
  );

  tlt_bank u_bank_5 (
    .gpu_clk     (gpu_clk),
    .gpu_rst_n   (gpu_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:40]),
    .scan_out    (scan_out[47:40]),
    .cmp_valid   (bank_cmp_valid[5]),
    .cmp_write   (bank_cmp_write),
    .cmp_rmw     (bank_cmp_rmw[5]),
    .cmp_row     (bank_cmp_row[47:40]),
    .cmp_lanes   (bank_cmp_lanes[95:80]),
    .cmp_word    (bank_cmp_word),
    .cmp_wdata   (bank_cmp_wdata),
    .cmp_be      (bank_cmp_be),
    .rnd_valid   (bank_rnd_valid[5]),
    .rnd_row     (bank_rnd_row),
    .rnd_wdata   (bank_rnd_wdata),
    .rnd_be      (bank_rnd_be),
    .rnd_afull   (bank_rnd_afull[5]),
    .rnd_pending (bank_rnd_pending[5]),
    .ret_valid   (bank_ret_valid[5]),
    .ret_region  (bank_ret_region[29:25]),
    .sw_flush    (sw_flush),
    .sw_start    (sw_start),
    .sw_slot     (sw_slot),
    .sw_idle     (bank_sw_idle[5]),
    .rsp_data    (bank_rsp_data[5])
  );

  tlt_bank u_bank_6 (
    .gpu_clk     (gpu_clk),
    .gpu_rst_n   (gpu_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[55:48]),
    .scan_out    (scan_out[55:48]),
    .cmp_valid   (bank_cmp_valid[6]),
    .cmp_write   (bank_cmp_write),
    .cmp_rmw     (bank_cmp_rmw[6]),
    .cmp_row     (bank_cmp_row[55:48]),
    .cmp_lanes   (bank_cmp_lanes[111:96]),
    .cmp_word    (bank_cmp_word),
    .cmp_wdata   (bank_cmp_wdata),
    .cmp_be      (bank_cmp_be),
    .rnd_valid   (bank_rnd_valid[6]),
    .rnd_row     (bank_rnd_row),
    .rnd_wdata   (bank_rnd_wdata),
    .rnd_be      (bank_rnd_be),
    .rnd_afull   (bank_rnd_afull[6]),
    .rnd_pending (bank_rnd_pending[6]),
    .ret_valid   (bank_ret_valid[6]),
    .ret_region  (bank_ret_region[34:30]),
    .sw_flush    (sw_flush),
    .sw_start    (sw_start),
    .sw_slot     (sw_slot),
    .sw_idle     (bank_sw_idle[6]),
    .rsp_data    (bank_rsp_data[6])
  );

  tlt_bank u_bank_7 (
    .gpu_clk     (gpu_clk),
    .gpu_rst_n   (gpu_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[63:56]),
    .scan_out    (scan_out[63:56]),
    .cmp_valid   (bank_cmp_valid[7]),
    .cmp_write   (bank_cmp_write),
    .cmp_rmw     (bank_cmp_rmw[7]),
    .cmp_row     (bank_cmp_row[63:56]),
    .cmp_lanes   (bank_cmp_lanes[127:112]),
    .cmp_word    (bank_cmp_word),
    .cmp_wdata   (bank_cmp_wdata),
    .cmp_be      (bank_cmp_be),
    .rnd_valid   (bank_rnd_valid[7]),
    .rnd_row     (bank_rnd_row),
    .rnd_wdata   (bank_rnd_wdata),
    .rnd_be      (bank_rnd_be),
    .rnd_afull   (bank_rnd_afull[7]),
    .rnd_pending (bank_rnd_pending[7]),
    .ret_valid   (bank_ret_valid[7]),
    .ret_region  (bank_ret_region[39:35]),
    .sw_flush    (sw_flush),
    .sw_start    (sw_start),
    .sw_slot     (sw_slot),
    .sw_idle     (bank_sw_idle[7]),
    .rsp_data    (bank_rsp_data[7])
  );

endmodule
