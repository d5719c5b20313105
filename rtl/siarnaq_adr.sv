// Acquisition memory and display rasterizer

module siarnaq_adr #(
  parameter int ENGINES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_trigger,

  output logic [63:0] rl_data,
  output logic        rl_valid,
  output logic        rl_last,
  input  logic        rl_ready,

  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [11:0] ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int COLUMN_BITS = (ENGINES == 4) ? 4 : 5;

  logic core_rst_sync_n;

  // core reset
  adr_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_sync_n)
  );

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // fabric settings and status
  logic [11:0] fabric_post;
  logic [11:0] fabric_window;
  logic [31:0] fabric_origin;
  logic [25:0] fabric_step;
  logic [3:0]  fabric_tile;
  logic [7:0]  fabric_records;
  logic [1:0]  fabric_decay;
  logic        fabric_load_request;
  logic        fabric_load_accept;
  logic        fabric_load_busy;
  logic [5:0]  fabric_status;
  logic [31:0] fabric_beat_count;
  logic [15:0] fabric_records_done;
  logic [15:0] fabric_triggers_ignored;
  logic [15:0] fabric_render_cycles;
  logic [7:0]  fabric_step_cycles;
  logic [7:0]  fabric_loads_done;

  adr_ahb_regs #(
    .ENGINES (ENGINES)
  ) u_regs (
    .clk                (fabric_clk),
    .rst_n              (fabric_rst_n),
    .scan_en            (scan_en),
    .hsel               (ahb_hsel),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .haddr              (ahb_haddr),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .hrdata             (ahb_hrdata),
    .post               (fabric_post),
    .window             (fabric_window),
    .origin             (fabric_origin),
    .step               (fabric_step),
    .tile               (fabric_tile),
    .records            (fabric_records),
    .decay              (fabric_decay),
    .load_request       (fabric_load_request),
    .load_accept        (fabric_load_accept),
    .load_busy          (fabric_load_busy),
    .status             (fabric_status),
    .beat_count         (fabric_beat_count),
    .records_done       (fabric_records_done),
    .triggers_ignored   (fabric_triggers_ignored),
    .render_cycles      (fabric_render_cycles),
    .step_cycles        (fabric_step_cycles),
    .loads_done         (fabric_loads_done)
  );

  // core copies of the settings
  logic [11:0] staged_post;
  logic [11:0] staged_window;
  logic [31:0] staged_origin;
  logic [25:0] staged_step;
  logic [3:0]  staged_tile;
  logic [7:0]  staged_records;
  logic [1:0]  staged_decay;
  logic        load_commit;
  logic        engines_idle;
  logic        engines_clear_done;

  // core status
  logic        core_armed;
  logic        core_rendering;
  logic        core_reading_out;
  logic        core_overrun;
  logic [31:0] core_beat_count;
  logic [15:0] core_records_done;
  logic [15:0] core_triggers_ignored;
  logic [15:0] core_render_cycles;
  logic [7:0]  core_step_cycles;

  adr_cdc u_cdc (
    .fabric_clk              (fabric_clk),
    .fabric_rst_n            (fabric_rst_n),
    .test_mode               (test_mode),
    .fabric_post             (fabric_post),
    .fabric_window           (fabric_window),
    .fabric_origin           (fabric_origin),
    .fabric_step             (fabric_step),
    .fabric_tile             (fabric_tile),
    .fabric_records          (fabric_records),
    .fabric_decay            (fabric_decay),
    .fabric_load_request     (fabric_load_request),
    .fabric_load_accept      (fabric_load_accept),
    .fabric_load_busy        (fabric_load_busy),
    .fabric_status           (fabric_status),
    .fabric_beat_count       (fabric_beat_count),
    .fabric_records_done     (fabric_records_done),
    .fabric_triggers_ignored (fabric_triggers_ignored),
    .fabric_render_cycles    (fabric_render_cycles),
    .fabric_step_cycles      (fabric_step_cycles),
    .fabric_loads_done       (fabric_loads_done),
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_sync_n),
    .staged_post             (staged_post),
    .staged_window           (staged_window),
    .staged_origin           (staged_origin),
    .staged_step             (staged_step),
    .staged_tile             (staged_tile),
    .staged_records          (staged_records),
    .staged_decay            (staged_decay),
    .load_commit             (load_commit),
    .core_clear_done         (engines_clear_done),
    .core_armed              (core_armed),
    .core_rendering          (core_rendering),
    .core_reading_out        (core_reading_out),
    .core_overrun            (core_overrun),
    .core_beat_count         (core_beat_count),
    .core_records_done       (core_records_done),
    .core_triggers_ignored   (core_triggers_ignored),
    .core_render_cycles      (core_render_cycles),
    .core_step_cycles        (core_step_cycles)
  );

  // ingest
  logic       pair_valid;
  logic       pair_trigger;
  logic [7:0] pair_min;
  logic [7:0] pair_max;

  adr_ingest u_ingest (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_trigger  (smp_trigger),
    .pair_valid   (pair_valid),
    .pair_trigger (pair_trigger),
    .pair_min     (pair_min),
    .pair_max     (pair_max)
  );

  // record control and frame sequence
  logic [19:0] beat_number;
  logic        render_start;
  logic [11:0] active_post;
  logic [11:0] active_window;
  logic [31:0] active_origin;
  logic [25:0] active_step;
  logic [3:0]  active_tile;
  logic [1:0]  active_decay;
  logic [3:0]  active_level;
  logic        mapper_done;
  logic        readout_start;
  logic        tile_done;
  logic        raster_write;

  adr_record u_record (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .pair_valid       (pair_valid),
    .pair_trigger     (pair_trigger),
    .staged_post      (staged_post),
    .staged_window    (staged_window),
    .staged_origin    (staged_origin),
    .staged_step      (staged_step),
    .staged_tile      (staged_tile),
    .staged_records   (staged_records),
    .staged_decay     (staged_decay),
    .clear_done       (engines_clear_done),
    .mapper_done      (mapper_done),
    .engines_idle     (engines_idle),
    .raster_write     (raster_write),
    .tile_done        (tile_done),
    .beat_number      (beat_number),
    .beat_count       (core_beat_count),
    .render_start     (render_start),
    .active_post      (active_post),
    .active_window    (active_window),
    .active_origin    (active_origin),
    .active_step      (active_step),
    .active_tile      (active_tile),
    .active_decay     (active_decay),
    .active_level     (active_level),
    .readout_start    (readout_start),
    .armed            (core_armed),
    .rendering        (core_rendering),
    .reading_out      (core_reading_out),
    .records_done     (core_records_done),
    .triggers_ignored (core_triggers_ignored),
    .render_cycles    (core_render_cycles)
  );

  // pyramid
  logic [3:0]  read_level;
  logic [19:0] written_pairs;
  logic        mem0_busy;
  logic        mem1_busy;
  logic        pyramid_read_enable;
  logic        pyramid_read_select;
  logic [8:0]  pyramid_read_address;
  logic [63:0] pyramid_read_data;

  adr_pyramid u_pyramid (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .pair_valid    (pair_valid),
    .pair_min      (pair_min),
    .pair_max      (pair_max),
    .read_level    (read_level),
    .written_pairs (written_pairs),
    .mem0_busy     (mem0_busy),
    .mem1_busy     (mem1_busy),
    .read_enable   (pyramid_read_enable),
    .read_select   (pyramid_read_select),
    .read_address  (pyramid_read_address),
    .read_data     (pyramid_read_data)
  );

  // zoom mapper
  logic [ENGINES-1:0]     span_valid;
  logic [COLUMN_BITS-1:0] span_column;
  logic [7:0]             span_lo;
  logic [7:0]             span_hi;
  logic                   span_measure;
  logic [ENGINES-1:0]     queue_full;
  logic                   measured_write;

  adr_mapper #(
    .ENGINES (ENGINES)
  ) u_mapper (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .render_start   (render_start),
    .trigger_beat   (beat_number),
    .post           (active_post),
    .window         (active_window),
    .origin         (active_origin),
    .step           (active_step),
    .tile           (active_tile),
    .level          (active_level),
    .load_commit    (load_commit),
    .read_level     (read_level),
    .written_pairs  (written_pairs),
    .mem0_busy      (mem0_busy),
    .mem1_busy      (mem1_busy),
    .read_enable    (pyramid_read_enable),
    .read_select    (pyramid_read_select),
    .read_address   (pyramid_read_address),
    .read_data      (pyramid_read_data),
    .span_valid     (span_valid),
    .span_column    (span_column),
    .span_lo        (span_lo),
    .span_hi        (span_hi),
    .span_measure   (span_measure),
    .queue_full     (queue_full),
    .measured_write (measured_write),
    .mapper_done    (mapper_done),
    .overrun        (core_overrun),
    .step_cycles    (core_step_cycles)
  );

  // column engines
  logic [ENGINES-1:0]        engine_idle;
  logic [ENGINES-1:0]        engine_clear_done;
  logic [ENGINES-1:0]        engine_render_write;
  logic [ENGINES-1:0]        engine_measured_write;
  logic [ENGINES-1:0]        readout_read;
  logic [COLUMN_BITS-1:0]    readout_column;
  logic [4:0]                readout_pair;
  logic [ENGINES-1:0]        readout_valid;
  logic [ENGINES*64-1:0]     readout_data;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    adr_engine #(
      .ENGINES (ENGINES)
    ) u_engine (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
      .span_valid     (span_valid[engine]),
      .span_column    (span_column),
      .span_lo        (span_lo),
      .span_hi        (span_hi),
      .span_measure   (span_measure),
      .queue_full     (queue_full[engine]),
      .idle           (engine_idle[engine]),
      .clear_done     (engine_clear_done[engine]),
      .render_write   (engine_render_write[engine]),
      .measured_write (engine_measured_write[engine]),
      .readout_read   (readout_read[engine]),
      .readout_column (readout_column),
      .readout_pair   (readout_pair),
      .decay          (active_decay),
      .readout_valid  (readout_valid[engine]),
      .readout_data   (readout_data[engine*64 +: 64])
    );
  end

  assign engines_idle = &engine_idle;
  assign engines_clear_done = &engine_clear_done;
  assign raster_write = |engine_render_write;
  assign measured_write = |engine_measured_write;

  // readout and raster link
  adr_readout #(
    .ENGINES (ENGINES)
  ) u_readout (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .start          (readout_start),
    .engine_read    (readout_read),
    .read_column    (readout_column),
    .read_pair      (readout_pair),
    .engine_valid   (readout_valid),
    .engine_data    (readout_data),
    .rl_data        (rl_data),
    .rl_valid       (rl_valid),
    .rl_last        (rl_last),
    .rl_ready       (rl_ready),
    .tile_done      (tile_done)
  );

endmodule
