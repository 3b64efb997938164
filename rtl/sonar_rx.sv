// Sonar receive block top level

module sonar_rx (
  // Clocks and resets
  input  logic         sonar_clk,
  input  logic         fabric_clk,
  input  logic         sonar_rst_n,
  input  logic         ahb_hresetn,

  // Element streams
  input  logic         elem0_valid,
  input  logic [15:0]  elem0_data,
  input  logic         elem1_valid,
  input  logic [15:0]  elem1_data,
  input  logic         elem2_valid,
  input  logic [15:0]  elem2_data,
  input  logic         elem3_valid,
  input  logic [15:0]  elem3_data,

  // Video stream
  output logic [63:0]  video_tdata,
  output logic         video_tvalid,
  input  logic         video_tready,
  output logic         video_tlast,
  output logic [15:0]  video_tuser,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         fabric_irq,

  // Pass-through
  input  logic [127:0] pt_in_data,
  input  logic [15:0]  pt_in_side,
  input  logic         pt_in_valid,
  output logic [127:0] pt_out_data,
  output logic [15:0]  pt_out_side,
  output logic         pt_out_valid,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic             sonar_reset_n;
  logic             fabric_reset_n;
  logic             sonar_bus_reset_n;

  // Slice ports
  logic [3:0]       elem_valid;
  logic [3:0][15:0] elem_data;
  logic [3:0]       slice_cfg_valid;
  logic [3:0][6:0]  slice_cfg_addr;
  logic [3:0][15:0] slice_cfg_data;
  logic [3:0]       slice_cfg_commit;
  logic [3:0]       slice_out_valid;
  logic [3:0]       slice_out_ping;
  logic [3:0][11:0] slice_out_range;
  logic [3:0][4:0]  slice_out_elem;
  logic [3:0][15:0] slice_out_i;
  logic [3:0][15:0] slice_out_q;
  logic [3:0]       slice_status_mark;
  logic [3:0]       slice_status_applied;
  logic [3:0]       slice_status_frame_error;

  // Link outputs
  logic [3:0]       link_out_valid;
  logic [3:0]       link_out_ping;
  logic [3:0][11:0] link_out_range;
  logic [3:0][4:0]  link_out_elem;
  logic [3:0][15:0] link_out_i;
  logic [3:0][15:0] link_out_q;
  logic [3:0]       link_mark;
  logic [3:0]       link_applied;
  logic [3:0]       link_frame_error;

  // Configuration
  logic             bus_cfg_valid;
  logic [6:0]       bus_cfg_addr;
  logic [15:0]      bus_cfg_data;
  logic             bus_cfg_commit;
  logic             cfg_write_valid;
  logic [6:0]       cfg_write_addr;
  logic [15:0]      cfg_write_data;
  logic             commit_request;
  logic             commit_pending;
  logic [7:0]       ping_count;
  logic [7:0]       mark_ping;

  // Bridge
  logic             bridge_ready;
  logic             bridge_idle;
  logic             bridge_sonar_up;
  logic             bridge_start;
  logic             bridge_write;
  logic [9:0]       bridge_addr;
  logic [31:0]      bridge_wdata;
  logic             bridge_done;
  logic             bridge_error;
  logic [31:0]      bridge_rdata;
  logic             reg_access;
  logic             reg_write;
  logic [9:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_done;
  logic             reg_error;
  logic [31:0]      reg_rdata;
  logic             irq_level;

  // Gain
  logic [2:0]       gain_shift;
  logic             gain_start;
  logic             gain_write;
  logic [7:0]       gain_index;
  logic [31:0]      gain_wdata;
  logic             gain_done;
  logic [31:0]      gain_rdata;
  logic             gain_written;
  logic [3:0]       lookup_valid;
  logic [31:0]      lookup_entry;
  logic [3:0]       gained_valid;
  logic [3:0]       gained_ping;
  logic [3:0][11:0] gained_range;
  logic [3:0][4:0]  gained_elem;
  logic [3:0][15:0] gained_i;
  logic [3:0][15:0] gained_q;

  // Tile store
  logic [11:0]      tile_first;
  logic [7:0]       tile_count;
  logic             count_clear;
  logic [15:0]      tile_skips;
  logic [15:0]      tile_abandons;
  logic             skip_event;
  logic             abandon_event;
  logic [3:0]       store_valid;
  logic [3:0][2:0]  store_bank;
  logic [3:0][8:0]  store_addr;
  logic [3:0]       store_half;
  logic [3:0][31:0] store_data;
  logic [7:0]       bank_write_valid;
  logic [7:0][8:0]  bank_write_addr;
  logic [7:0]       bank_write_half;
  logic [7:0][31:0] bank_write_data;
  logic [7:0]       bank_read_valid;
  logic [8:0]       bank_read_addr;
  logic [7:0][63:0] bank_read_data;
  logic             full_valid;
  logic             full_set;
  logic [1:0]       set_release;
  logic [1:0][6:0]  set_tile;
  logic [1:0][7:0]  set_ping;

  // Video
  logic             read_allow;
  logic             read_issue;
  logic             beat_valid;
  logic [63:0]      beat_data;
  logic             beat_last;
  logic [15:0]      beat_user;

  // Pass-through
  logic [127:0]     pt_mid_data;
  logic [15:0]      pt_mid_side;
  logic             pt_mid_valid;

  // Synchronize the resets
  reset_sync u_sonar_reset (
    .clk      (sonar_clk),
    .rst_n_in (sonar_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(sonar_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk      (fabric_clk),
    .rst_n_in (ahb_hresetn),
    .scan_mode(scan_mode),
    .rst_n_out(fabric_reset_n)
  );

  reset_sync u_sonar_bus_reset (
    .clk      (sonar_clk),
    .rst_n_in (ahb_hresetn),
    .scan_mode(scan_mode),
    .rst_n_out(sonar_bus_reset_n)
  );

  // Gather the element streams
  assign elem_valid = {elem3_valid, elem2_valid, elem1_valid, elem0_valid};
  assign elem_data  = {elem3_data, elem2_data, elem1_data, elem0_data};

  // Slice 0
  channel_slice u_slice0 (
    .sonar_clk         (sonar_clk),
    .sonar_rst_n       (sonar_reset_n),
    .elem_valid        (elem_valid[0]),
    .elem_data         (elem_data[0]),
    .cfg_valid         (slice_cfg_valid[0]),
    .cfg_addr          (slice_cfg_addr[0]),
    .cfg_data          (slice_cfg_data[0]),
    .cfg_commit        (slice_cfg_commit[0]),
    .out_valid         (slice_out_valid[0]),
    .out_ping          (slice_out_ping[0]),
    .out_range         (slice_out_range[0]),
    .out_elem          (slice_out_elem[0]),
    .out_i             (slice_out_i[0]),
    .out_q             (slice_out_q[0]),
    .status_mark       (slice_status_mark[0]),
    .status_applied    (slice_status_applied[0]),
    .status_frame_error(slice_status_frame_error[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  slice_link u_link0 (
    .clk                  (sonar_clk),
    .rst_n                (sonar_reset_n),
    .scan_en              (scan_en),
    .cfg_valid_in         (bus_cfg_valid),
    .cfg_addr_in          (bus_cfg_addr),
    .cfg_data_in          (bus_cfg_data),
    .cfg_commit_in        (bus_cfg_commit),
    .cfg_valid            (slice_cfg_valid[0]),
    .cfg_addr             (slice_cfg_addr[0]),
    .cfg_data             (slice_cfg_data[0]),
    .cfg_commit           (slice_cfg_commit[0]),
    .out_valid_in         (slice_out_valid[0]),
    .out_ping_in          (slice_out_ping[0]),
    .out_range_in         (slice_out_range[0]),
    .out_elem_in          (slice_out_elem[0]),
    .out_i_in             (slice_out_i[0]),
    .out_q_in             (slice_out_q[0]),
    .status_mark_in       (slice_status_mark[0]),
    .status_applied_in    (slice_status_applied[0]),
    .status_frame_error_in(slice_status_frame_error[0]),
    .out_valid            (link_out_valid[0]),
    .out_ping             (link_out_ping[0]),
    .out_range            (link_out_range[0]),
    .out_elem             (link_out_elem[0]),
    .out_i                (link_out_i[0]),
    .out_q                (link_out_q[0]),
    .status_mark          (link_mark[0]),
    .status_applied       (link_applied[0]),
    .status_frame_error   (link_frame_error[0])
  );

  // Slice 1
  channel_slice u_slice1 (
    .sonar_clk         (sonar_clk),
    .sonar_rst_n       (sonar_reset_n),
    .elem_valid        (elem_valid[1]),
    .elem_data         (elem_data[1]),
    .cfg_valid         (slice_cfg_valid[1]),
    .cfg_addr          (slice_cfg_addr[1]),
    .cfg_data          (slice_cfg_data[1]),
    .cfg_commit        (slice_cfg_commit[1]),
    .out_valid         (slice_out_valid[1]),
    .out_ping          (slice_out_ping[1]),
    .out_range         (slice_out_range[1]),
    .out_elem          (slice_out_elem[1]),
    .out_i             (slice_out_i[1]),
    .out_q             (slice_out_q[1]),
    .status_mark       (slice_status_mark[1]),
    .status_applied    (slice_status_applied[1]),
    .status_frame_error(slice_status_frame_error[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  slice_link u_link1 (
    .clk                  (sonar_clk),
    .rst_n                (sonar_reset_n),
    .scan_en              (scan_en),
    .cfg_valid_in         (bus_cfg_valid),
    .cfg_addr_in          (bus_cfg_addr),
    .cfg_data_in          (bus_cfg_data),
    .cfg_commit_in        (bus_cfg_commit),
    .cfg_valid            (slice_cfg_valid[1]),
    .cfg_addr             (slice_cfg_addr[1]),
    .cfg_data             (slice_cfg_data[1]),
    .cfg_commit           (slice_cfg_commit[1]),
    .out_valid_in         (slice_out_valid[1]),
    .out_ping_in          (slice_out_ping[1]),
    .out_range_in         (slice_out_range[1]),
    .out_elem_in          (slice_out_elem[1]),
    .out_i_in             (slice_out_i[1]),
    .out_q_in             (slice_out_q[1]),
    .status_mark_in       (slice_status_mark[1]),
    .status_applied_in    (slice_status_applied[1]),
    .status_frame_error_in(slice_status_frame_error[1]),
    .out_valid            (link_out_valid[1]),
    .out_ping             (link_out_ping[1]),
    .out_range            (link_out_range[1]),
    .out_elem             (link_out_elem[1]),
    .out_i                (link_out_i[1]),
    .out_q                (link_out_q[1]),
    .status_mark          (link_mark[1]),
    .status_applied       (link_applied[1]),
    .status_frame_error   (link_frame_error[1])
  );

  // Slice 2
  channel_slice u_slice2 (
    .sonar_clk         (sonar_clk),
    .sonar_rst_n       (sonar_reset_n),
    .elem_valid        (elem_valid[2]),
    .elem_data         (elem_data[2]),
    .cfg_valid         (slice_cfg_valid[2]),
    .cfg_addr          (slice_cfg_addr[2]),
    .cfg_data          (slice_cfg_data[2]),
    .cfg_commit        (slice_cfg_commit[2]),
    .out_valid         (slice_out_valid[2]),
    .out_ping          (slice_out_ping[2]),
    .out_range         (slice_out_range[2]),
    .out_elem          (slice_out_elem[2]),
    .out_i             (slice_out_i[2]),
    .out_q             (slice_out_q[2]),
    .status_mark       (slice_status_mark[2]),
    .status_applied    (slice_status_applied[2]),
    .status_frame_error(slice_status_frame_error[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  slice_link u_link2 (
    .clk                  (sonar_clk),
    .rst_n                (sonar_reset_n),
    .scan_en              (scan_en),
    .cfg_valid_in         (bus_cfg_valid),
    .cfg_addr_in          (bus_cfg_addr),
    .cfg_data_in          (bus_cfg_data),
    .cfg_commit_in        (bus_cfg_commit),
    .cfg_valid            (slice_cfg_valid[2]),
    .cfg_addr             (slice_cfg_addr[2]),
    .cfg_data             (slice_cfg_data[2]),
    .cfg_commit           (slice_cfg_commit[2]),
    .out_valid_in         (slice_out_valid[2]),
    .out_ping_in          (slice_out_ping[2]),
    .out_range_in         (slice_out_range[2]),
    .out_elem_in          (slice_out_elem[2]),
    .out_i_in             (slice_out_i[2]),
    .out_q_in             (slice_out_q[2]),
    .status_mark_in       (slice_status_mark[2]),
    .status_applied_in    (slice_status_applied[2]),
    .status_frame_error_in(slice_status_frame_error[2]),
    .out_valid            (link_out_valid[2]),
    .out_ping             (link_out_ping[2]),
    .out_range            (link_out_range[2]),
    .out_elem             (link_out_elem[2]),
    .out_i                (link_out_i[2]),
    .out_q                (link_out_q[2]),
    .status_mark          (link_mark[2]),
    .status_applied       (link_applied[2]),
    .status_frame_error   (link_frame_error[2])
  );

  // Slice 3
  channel_slice u_slice3 (
    .sonar_clk         (sonar_clk),
    .sonar_rst_n       (sonar_reset_n),
    .elem_valid        (elem_valid[3]),
    .elem_data         (elem_data[3]),
    .cfg_valid         (slice_cfg_valid[3]),
    .cfg_addr          (slice_cfg_addr[3]),
    .cfg_data          (slice_cfg_data[3]),
    .cfg_commit        (slice_cfg_commit[3]),
    .out_valid         (slice_out_valid[3]),
    .out_ping          (slice_out_ping[3]),
    .out_range         (slice_out_range[3]),
    .out_elem          (slice_out_elem[3]),
    .out_i             (slice_out_i[3]),
    .out_q             (slice_out_q[3]),
    .status_mark       (slice_status_mark[3]),
    .status_applied    (slice_status_applied[3]),
    .status_frame_error(slice_status_frame_error[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  slice_link u_link3 (
    .clk                  (sonar_clk),
    .rst_n                (sonar_reset_n),
    .scan_en              (scan_en),
    .cfg_valid_in         (bus_cfg_valid),
    .cfg_addr_in          (bus_cfg_addr),
    .cfg_data_in          (bus_cfg_data),
    .cfg_commit_in        (bus_cfg_commit),
    .cfg_valid            (slice_cfg_valid[3]),
    .cfg_addr             (slice_cfg_addr[3]),
    .cfg_data             (slice_cfg_data[3]),
    .cfg_commit           (slice_cfg_commit[3]),
    .out_valid_in         (slice_out_valid[3]),
    .out_ping_in          (slice_out_ping[3]),
    .out_range_in         (slice_out_range[3]),
    .out_elem_in          (slice_out_elem[3]),
    .out_i_in             (slice_out_i[3]),
    .out_q_in             (slice_out_q[3]),
    .status_mark_in       (slice_status_mark[3]),
    .status_applied_in    (slice_status_applied[3]),
    .status_frame_error_in(slice_status_frame_error[3]),
    .out_valid            (link_out_valid[3]),
    .out_ping             (link_out_ping[3]),
    .out_range            (link_out_range[3]),
    .out_elem             (link_out_elem[3]),
    .out_i                (link_out_i[3]),
    .out_q                (link_out_q[3]),
    .status_mark          (link_mark[3]),
    .status_applied       (link_applied[3]),
    .status_frame_error   (link_frame_error[3])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[19:16] = 4'd0;

  // Configuration bus and commit
  slice_cfg_bus u_cfg_bus (
    .clk           (sonar_clk),
    .rst_n         (sonar_reset_n),
    .scan_en       (scan_en),
    .write_valid   (cfg_write_valid),
    .write_addr    (cfg_write_addr),
    .write_data    (cfg_write_data),
    .commit_request(commit_request),
    .pending       (commit_pending),
    .ping_count    (ping_count),
    .mark_ping     (mark_ping),
    .status_mark   (link_mark),
    .status_applied(link_applied),
    .cfg_valid     (bus_cfg_valid),
    .cfg_addr      (bus_cfg_addr),
    .cfg_data      (bus_cfg_data),
    .cfg_commit    (bus_cfg_commit)
  );

  // Bus side
  ahb_slave u_ahb (
    .fabric_clk     (fabric_clk),
    .ahb_hresetn    (ahb_hresetn),
    .logic_rst_n    (fabric_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq_level      (irq_level),
    .fabric_irq     (fabric_irq),
    .bridge_ready   (bridge_ready),
    .bridge_idle    (bridge_idle),
    .bridge_sonar_up(bridge_sonar_up),
    .bridge_start   (bridge_start),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_done    (bridge_done),
    .bridge_error   (bridge_error),
    .bridge_rdata   (bridge_rdata)
  );

  cdc_bridge u_bridge (
    .fabric_clk     (fabric_clk),
    .scan_en        (scan_en),
    .fabric_rst_n   (fabric_reset_n),
    .fabric_start   (bridge_start),
    .fabric_write   (bridge_write),
    .fabric_addr    (bridge_addr),
    .fabric_wdata   (bridge_wdata),
    .fabric_ready   (bridge_ready),
    .fabric_idle    (bridge_idle),
    .fabric_sonar_up(bridge_sonar_up),
    .fabric_done    (bridge_done),
    .fabric_error   (bridge_error),
    .fabric_rdata   (bridge_rdata),
    .sonar_clk      (sonar_clk),
    .sonar_rst_n    (sonar_reset_n),
    .sonar_bus_rst_n(sonar_bus_reset_n),
    .sonar_written  (gain_written),
    .sonar_access   (reg_access),
    .sonar_write    (reg_write),
    .sonar_addr     (reg_addr),
    .sonar_wdata    (reg_wdata),
    .sonar_done     (reg_done),
    .sonar_error    (reg_error),
    .sonar_rdata    (reg_rdata)
  );

  reg_file u_regs (
    .clk            (sonar_clk),
    .rst_n          (sonar_reset_n),
    .scan_en        (scan_en),
    .access         (reg_access),
    .write          (reg_write),
    .addr           (reg_addr),
    .wdata          (reg_wdata),
    .done           (reg_done),
    .error          (reg_error),
    .rdata          (reg_rdata),
    .cfg_write_valid(cfg_write_valid),
    .cfg_write_addr (cfg_write_addr),
    .cfg_write_data (cfg_write_data),
    .commit_request (commit_request),
    .commit_pending (commit_pending),
    .ping_count     (ping_count),
    .frame_error    (link_frame_error),
    .gain_start     (gain_start),
    .gain_write     (gain_write),
    .gain_index     (gain_index),
    .gain_wdata     (gain_wdata),
    .gain_done      (gain_done),
    .gain_rdata     (gain_rdata),
    .gain_shift     (gain_shift),
    .tile_first     (tile_first),
    .tile_count     (tile_count),
    .count_clear    (count_clear),
    .tile_skips     (tile_skips),
    .tile_abandons  (tile_abandons),
    .skip_event     (skip_event),
    .abandon_event  (abandon_event),
    .irq_level      (irq_level)
  );

  // Time-varied gain. The multipliers take each word from the link registers,
  // which hold it for 15 cycles, while the lookup takes at most 7.
  gain_ctrl u_gain_ctrl (
    .clk         (sonar_clk),
    .rst_n       (sonar_reset_n),
    .scan_en     (scan_en),
    .gain_shift  (gain_shift),
    .in_valid    (link_out_valid),
    .in_range    (link_out_range),
    .host_start  (gain_start),
    .host_write  (gain_write),
    .host_index  (gain_index),
    .host_wdata  (gain_wdata),
    .host_done   (gain_done),
    .host_rdata  (gain_rdata),
    .host_written(gain_written),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry)
  );

  gain_mult u_gain0 (
    .clk      (sonar_clk),
    .rst_n    (sonar_reset_n),
    .scan_en  (scan_en),
    .in_valid (lookup_valid[0]),
    .in_entry (lookup_entry[19:0]),
    .in_i     (link_out_i[0]),
    .in_q     (link_out_q[0]),
    .in_ping  (link_out_ping[0]),
    .in_range (link_out_range[0]),
    .in_elem  (link_out_elem[0]),
    .out_valid(gained_valid[0]),
    .out_i    (gained_i[0]),
    .out_q    (gained_q[0]),
    .out_ping (gained_ping[0]),
    .out_range(gained_range[0]),
    .out_elem (gained_elem[0])
  );

  gain_mult u_gain1 (
    .clk      (sonar_clk),
    .rst_n    (sonar_reset_n),
    .scan_en  (scan_en),
    .in_valid (lookup_valid[1]),
    .in_entry (lookup_entry[19:0]),
    .in_i     (link_out_i[1]),
    .in_q     (link_out_q[1]),
    .in_ping  (link_out_ping[1]),
    .in_range (link_out_range[1]),
    .in_elem  (link_out_elem[1]),
    .out_valid(gained_valid[1]),
    .out_i    (gained_i[1]),
    .out_q    (gained_q[1]),
    .out_ping (gained_ping[1]),
    .out_range(gained_range[1]),
    .out_elem (gained_elem[1])
  );

  gain_mult u_gain2 (
    .clk      (sonar_clk),
    .rst_n    (sonar_reset_n),
    .scan_en  (scan_en),
    .in_valid (lookup_valid[2]),
    .in_entry (lookup_entry[19:0]),
    .in_i     (link_out_i[2]),
    .in_q     (link_out_q[2]),
    .in_ping  (link_out_ping[2]),
    .in_range (link_out_range[2]),
    .in_elem  (link_out_elem[2]),
    .out_valid(gained_valid[2]),
    .out_i    (gained_i[2]),
    .out_q    (gained_q[2]),
    .out_ping (gained_ping[2]),
    .out_range(gained_range[2]),
    .out_elem (gained_elem[2])
  );

  gain_mult u_gain3 (
    .clk      (sonar_clk),
    .rst_n    (sonar_reset_n),
    .scan_en  (scan_en),
    .in_valid (lookup_valid[3]),
    .in_entry (lookup_entry[19:0]),
    .in_i     (link_out_i[3]),
    .in_q     (link_out_q[3]),
    .in_ping  (link_out_ping[3]),
    .in_range (link_out_range[3]),
    .in_elem  (link_out_elem[3]),
    .out_valid(gained_valid[3]),
    .out_i    (gained_i[3]),
    .out_q    (gained_q[3]),
    .out_ping (gained_ping[3]),
    .out_range(gained_range[3]),
    .out_elem (gained_elem[3])
  );

  // Tile store
  tile_store_ctrl u_store_ctrl (
    .clk          (sonar_clk),
    .rst_n        (sonar_reset_n),
    .scan_en      (scan_en),
    .tile_first   (tile_first),
    .tile_count   (tile_count),
    .count_clear  (count_clear),
    .in_mark      (link_mark),
    .mark_ping    (mark_ping),
    .in_valid     (gained_valid),
    .in_ping      (gained_ping),
    .in_range     (gained_range),
    .in_elem      (gained_elem),
    .in_i         (gained_i),
    .in_q         (gained_q),
    .write_valid  (store_valid),
    .write_bank   (store_bank),
    .write_addr   (store_addr),
    .write_half   (store_half),
    .write_data   (store_data),
    .full_valid   (full_valid),
    .full_set     (full_set),
    .set_release  (set_release),
    .set_tile     (set_tile),
    .set_ping     (set_ping),
    .tile_skips   (tile_skips),
    .tile_abandons(tile_abandons),
    .skip_event   (skip_event),
    .abandon_event(abandon_event)
  );

  tile_xbar u_xbar (
    .clk       (sonar_clk),
    .rst_n     (sonar_reset_n),
    .scan_en   (scan_en),
    .in_valid  (store_valid),
    .in_bank   (store_bank),
    .in_addr   (store_addr),
    .in_half   (store_half),
    .in_data   (store_data),
    .bank_valid(bank_write_valid),
    .bank_addr (bank_write_addr),
    .bank_half (bank_write_half),
    .bank_data (bank_write_data)
  );

  tile_bank u_bank0 (
    .clk        (sonar_clk),
    .rst_n      (sonar_reset_n),
    .write_valid(bank_write_valid[0]),
    .write_addr (bank_write_addr[0]),
    .write_half (bank_write_half[0]),
    .write_data (bank_write_data[0]),
    .read_valid (bank_read_valid[0]),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data[0])
  );

  tile_bank u_bank1 (
    .clk        (sonar_clk),
    .rst_n      (sonar_reset_n),
    .write_valid(bank_write_valid[1]),
    .write_addr (bank_write_addr[1]),
    .write_half (bank_write_half[1]),
    .write_data (bank_write_data[1]),
    .read_valid (bank_read_valid[1]),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data[1])
  );

  tile_bank u_bank2 (
    .clk        (sonar_clk),
    .rst_n      (sonar_reset_n),
    .write_valid(bank_write_valid[2]),
    .write_addr (bank_write_addr[2]),
    .write_half (bank_write_half[2]),
    .write_data (bank_write_data[2]),
    .read_valid (bank_read_valid[2]),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data[2])
  );

  tile_bank u_bank3 (
    .clk        (sonar_clk),
    .rst_n      (sonar_reset_n),
    .write_valid(bank_write_valid[3]),
    .write_addr (bank_write_addr[3]),
    .write_half (bank_write_half[3]),
    .write_data (bank_write_data[3]),
    .read_valid (bank_read_valid[3]),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data[3])
  );

  tile_bank u_bank4 (
    .clk        (sonar_clk),
    .rst_n      (sonar_reset_n),
    .write_valid(bank_write_valid[4]),
    .write_addr (bank_write_addr[4]),
    .write_half (bank_write_half[4]),
    .write_data (bank_write_data[4]),
    .read_valid (bank_read_valid[4]),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data[4])
  );

  tile_bank u_bank5 (
    .clk        (sonar_clk),
    .rst_n      (sonar_reset_n),
    .write_valid(bank_write_valid[5]),
    .write_addr (bank_write_addr[5]),
    .write_half (bank_write_half[5]),
    .write_data (bank_write_data[5]),
    .read_valid (bank_read_valid[5]),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data[5])
  );

  tile_bank u_bank6 (
    .clk        (sonar_clk),
    .rst_n      (sonar_reset_n),
    .write_valid(bank_write_valid[6]),
    .write_addr (bank_write_addr[6]),
    .write_half (bank_write_half[6]),
    .write_data (bank_write_data[6]),
    .read_valid (bank_read_valid[6]),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data[6])
  );

  tile_bank u_bank7 (
    .clk        (sonar_clk),
    .rst_n      (sonar_reset_n),
    .write_valid(bank_write_valid[7]),
    .write_addr (bank_write_addr[7]),
    .write_half (bank_write_half[7]),
    .write_data (bank_write_data[7]),
    .read_valid (bank_read_valid[7]),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data[7])
  );

  // Corner turn and video
  corner_turn u_reader (
    .clk        (sonar_clk),
    .rst_n      (sonar_reset_n),
    .scan_en    (scan_en),
    .full_valid (full_valid),
    .full_set   (full_set),
    .set_tile   (set_tile),
    .set_ping   (set_ping),
    .set_release(set_release),
    .read_allow (read_allow),
    .read_issue (read_issue),
    .read_valid (bank_read_valid),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_user  (beat_user)
  );

  video_out u_video (
    .clk         (sonar_clk),
    .rst_n       (sonar_reset_n),
    .scan_en     (scan_en),
    .read_issue  (read_issue),
    .read_allow  (read_allow),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_user   (beat_user),
    .video_tdata (video_tdata),
    .video_tvalid(video_tvalid),
    .video_tlast (video_tlast),
    .video_tuser (video_tuser),
    .video_tready(video_tready)
  );

  // Pass-through stages
  pass_through_stage u_pt_stage1 (
    .clk      (sonar_clk),
    .in_data  (pt_in_data),
    .in_side  (pt_in_side),
    .in_valid (pt_in_valid),
    .out_data (pt_mid_data),
    .out_side (pt_mid_side),
    .out_valid(pt_mid_valid)
  );

  pass_through_stage u_pt_stage2 (
    .clk      (sonar_clk),
    .in_data  (pt_mid_data),
    .in_side  (pt_mid_side),
    .in_valid (pt_mid_valid),
    .out_data (pt_out_data),
    .out_side (pt_out_side),
    .out_valid(pt_out_valid)
  );

endmodule
