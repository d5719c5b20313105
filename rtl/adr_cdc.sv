// Settings and status crossing

module adr_cdc (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        test_mode,
  input  logic [11:0] fabric_post,
  input  logic [11:0] fabric_window,
  input  logic [31:0] fabric_origin,
  input  logic [25:0] fabric_step,
  input  logic [3:0]  fabric_tile,
  input  logic [7:0]  fabric_records,
  input  logic [1:0]  fabric_decay,
  input  logic        fabric_load_request,
  output logic        fabric_load_accept,
  output logic        fabric_load_busy,
  output logic [5:0]  fabric_status,
  output logic [31:0] fabric_beat_count,
  output logic [15:0] fabric_records_done,
  output logic [15:0] fabric_triggers_ignored,
  output logic [15:0] fabric_render_cycles,
  output logic [7:0]  fabric_step_cycles,
  output logic [7:0]  fabric_loads_done,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [11:0] staged_post,
  output logic [11:0] staged_window,
  output logic [31:0] staged_origin,
  output logic [25:0] staged_step,
  output logic [3:0]  staged_tile,
  output logic [7:0]  staged_records,
  output logic [1:0]  staged_decay,
  output logic        load_commit,
  input  logic        core_clear_done,
  input  logic        core_armed,
  input  logic        core_rendering,
  input  logic        core_reading_out,
  input  logic        core_overrun,
  input  logic [31:0] core_beat_count,
  input  logic [15:0] core_records_done,
  input  logic [15:0] core_triggers_ignored,
  input  logic [15:0] core_render_cycles,
  input  logic [7:0]  core_step_cycles
);

  // pack the settings as {decay, records, tile, step, origin, window, post}
  localparam int SETTINGS_BITS = 96;
  localparam logic [SETTINGS_BITS-1:0] SETTINGS_DEFAULT = {2'd1, 8'd1, 4'd0, 26'h004_0000, 32'hFF80_0000, 12'd2048, 12'd1024};

  // pack the snapshot as {overrun, loads, step, render, ignored, records, beats}
  localparam int SNAPSHOT_BITS = 97;

  logic                     fabric_sync_rst_n;
  logic                     settings_request;
  logic                     settings_launch;
  logic                     settings_acknowledge_sync;
  logic                     core_alive_sync;
  logic                     load_wanted_sync;
  logic                     snapshot_request_sync;
  logic                     snapshot_acknowledge;
  logic                     snapshot_copy;
  logic [SNAPSHOT_BITS-1:0] fabric_snapshot;
  logic [3:0]               state_sync;

  logic                     settings_request_sync;
  logic                     settings_acknowledge;
  logic                     check_first;
  logic                     check_second;
  logic                     start_copy;
  logic                     commit;
  logic                     core_alive;
  logic                     load_wanted;
  logic [7:0]               loads_done;
  logic [SETTINGS_BITS-1:0] fabric_settings;
  logic [SETTINGS_BITS-1:0] candidate;
  logic [SETTINGS_BITS-1:0] staged;
  logic                     snapshot_request;
  logic                     snapshot_acknowledge_sync;
  logic                     snapshot_load;
  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic [3:0]               core_state;

  // synchronize the fabric reset
  adr_reset_sync u_fabric_reset (
    .clk         (fabric_clk),
    .async_rst_n (fabric_rst_n),
    .test_mode   (test_mode),
    .rst_n       (fabric_sync_rst_n)
  );

  // bring core flags to the fabric
  adr_sync u_alive_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_sync_rst_n),
    .async_in (core_alive),
    .sync_out (core_alive_sync)
  );

  adr_sync u_wanted_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_sync_rst_n),
    .async_in (load_wanted),
    .sync_out (load_wanted_sync)
  );

  adr_sync u_settings_acknowledge_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_sync_rst_n),
    .async_in (settings_acknowledge),
    .sync_out (settings_acknowledge_sync)
  );

  // raise, hold and drop the settings request
  // Launch the crossing copy one cycle after load_busy rises. A settings
  // write whose data phase began before load_busy rose still lands at that
  // edge, and the core must not copy it half-way.
  always_ff @(posedge fabric_clk or negedge fabric_sync_rst_n) begin
    if (!fabric_sync_rst_n) begin
      settings_request <= 1'b0;
      settings_launch <= 1'b0;
    end else begin
      settings_request <= core_alive_sync && !settings_acknowledge_sync && (settings_request || fabric_load_request || load_wanted_sync);
      settings_launch <= settings_request;
    end
  end

  // accept when the acknowledge is seen
  assign fabric_load_busy = settings_request;
  assign fabric_load_accept = settings_request && settings_acknowledge_sync && core_alive_sync;

  // bring the settings request to the core
  adr_sync u_settings_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (settings_launch),
    .sync_out (settings_request_sync)
  );

  // gather the fabric settings
  assign fabric_settings = {fabric_decay, fabric_records, fabric_tile, fabric_step, fabric_origin, fabric_window, fabric_post};

  // copy once, then commit after two more cycles of request
  assign start_copy = settings_request_sync && !settings_acknowledge && !check_first && !check_second;
  assign commit = check_second && settings_request_sync;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
      load_wanted <= 1'b0;
      check_first <= 1'b0;
      check_second <= 1'b0;
      settings_acknowledge <= 1'b0;
      load_commit <= 1'b0;
      loads_done <= 8'd0;
      candidate <= '0;
      staged <= SETTINGS_DEFAULT;
    end else begin
      core_alive <= 1'b1;
      load_wanted <= !core_alive || (load_wanted && !commit);
      check_first <= start_copy;
      check_second <= check_first && settings_request_sync;
      settings_acknowledge <= settings_request_sync && (settings_acknowledge || commit);
      load_commit <= commit;
      if (commit) begin
        loads_done <= loads_done + 8'd1;
        staged <= candidate;
      end
      if (start_copy) begin
        candidate <= fabric_settings;
      end
    end
  end

  // unpack the staged set
  assign staged_post = staged[11:0];
  assign staged_window = staged[23:12];
  assign staged_origin = staged[55:24];
  assign staged_step = staged[81:56];
  assign staged_tile = staged[85:82];
  assign staged_records = staged[93:86];
  assign staged_decay = staged[95:94];

  // register the state bits before they cross
  // Core ready and the record states are decoded from several flops, so
  // register them here to give each synchronizer a glitch-free source.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= 4'd0;
    end else begin
      core_state <= {core_reading_out, core_rendering, core_armed, core_alive && core_clear_done};
    end
  end

  // synchronize the state bits
  adr_sync #(
    .WIDTH (4)
  ) u_state_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_sync_rst_n),
    .async_in (core_state),
    .sync_out (state_sync)
  );

  // run the snapshot handshake on the core
  adr_sync u_snapshot_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (snapshot_acknowledge),
    .sync_out (snapshot_acknowledge_sync)
  );

  // reload and request while the acknowledge is low
  assign snapshot_load = core_alive && !snapshot_request && !snapshot_acknowledge_sync;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= core_alive && !snapshot_acknowledge_sync;
    end
  end

  // load the snapshot
  // Leave the snapshot without a reset, so that a copy the fabric takes as
  // the core enters reset still sees the last values and not a torn mix.
  // It is read only under the request, which rises after the first load.
  always_ff @(posedge core_clk) begin
    if (snapshot_load) begin
      snapshot <= {core_overrun, loads_done, core_step_cycles, core_render_cycles, core_triggers_ignored, core_records_done, core_beat_count};
    end
  end

  // take the snapshot on the fabric
  adr_sync u_snapshot_request_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_sync_rst_n),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_sync)
  );

  // copy once per request, then acknowledge
  assign snapshot_copy = snapshot_request_sync && !snapshot_acknowledge;

  always_ff @(posedge fabric_clk or negedge fabric_sync_rst_n) begin
    if (!fabric_sync_rst_n) begin
      snapshot_acknowledge <= 1'b0;
      fabric_snapshot <= '0;
    end else begin
      snapshot_acknowledge <= snapshot_request_sync;
      if (snapshot_copy) begin
        fabric_snapshot <= snapshot;
      end
    end
  end

  // unpack the fabric copy
  assign fabric_beat_count = fabric_snapshot[31:0];
  assign fabric_records_done = fabric_snapshot[47:32];
  assign fabric_triggers_ignored = fabric_snapshot[63:48];
  assign fabric_render_cycles = fabric_snapshot[79:64];
  assign fabric_step_cycles = fabric_snapshot[87:80];
  assign fabric_loads_done = fabric_snapshot[95:88];

  // order the status bits as STATUS
  assign fabric_status = {settings_request, fabric_snapshot[96], state_sync};

endmodule
