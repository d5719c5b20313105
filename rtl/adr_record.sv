// Record control

module adr_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic        pair_trigger,
  input  logic [11:0] staged_post,
  input  logic [11:0] staged_window,
  input  logic [31:0] staged_origin,
  input  logic [25:0] staged_step,
  input  logic [3:0]  staged_tile,
  input  logic [7:0]  staged_records,
  input  logic [1:0]  staged_decay,
  input  logic        clear_done,
  input  logic        mapper_done,
  input  logic        engines_idle,
  input  logic        raster_write,
  input  logic        tile_done,
  output logic [19:0] beat_number,
  output logic [31:0] beat_count,
  output logic        render_start,
  output logic [11:0] active_post,
  output logic [11:0] active_window,
  output logic [31:0] active_origin,
  output logic [25:0] active_step,
  output logic [3:0]  active_tile,
  output logic [1:0]  active_decay,
  output logic [3:0]  active_level,
  output logic        readout_start,
  output logic        armed,
  output logic        rendering,
  output logic        reading_out,
  output logic [15:0] records_done,
  output logic [15:0] triggers_ignored,
  output logic [15:0] render_cycles
);

  typedef enum logic [2:0] {
    FILL,
    ARMED,
    RENDER,
    DRAIN,
    READOUT
  } state_t;

  state_t     state;
  logic [7:0] active_records;
  logic [7:0] frame_records;
  logic [15:0] render_timer;
  logic [15:0] render_noted;

  // frame sequence conditions
  logic trigger_seen;
  logic filled;
  logic frame_last;
  logic enter_armed;
  logic enter_readout;

  assign trigger_seen = pair_valid && pair_trigger;
  assign render_start = (state == ARMED) && trigger_seen;
  assign filled = (|beat_count[31:11]) && clear_done;
  assign frame_last = ({1'b0, frame_records} + 9'd1) >= {1'b0, active_records};
  assign enter_readout = (state == DRAIN) && engines_idle;
  assign enter_armed = ((state == FILL) && filled)
                    || ((state == RENDER) && mapper_done && !frame_last)
                    || ((state == READOUT) && tile_done);

  assign beat_number = beat_count[19:0];
  assign armed = (state == ARMED);
  assign rendering = (state == RENDER) || (state == DRAIN);
  assign reading_out = (state == READOUT);

  // level of the staged step
  logic [3:0] staged_level;

  always_comb begin
    staged_level = 4'd0;
    for (int bit_index = 14; bit_index < 25; bit_index++) begin
      if (staged_step[bit_index]) begin
        staged_level = 4'(bit_index - 13);
      end
    end
    if (staged_step[25]) begin
      staged_level = 4'd11;
    end
  end

  // state sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FILL;
    end else begin
      case (state)
        FILL: begin
          if (filled) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (render_start) begin
            state <= RENDER;
          end
        end
        RENDER: begin
          if (mapper_done) begin
            state <= frame_last ? DRAIN : ARMED;
          end
        end
        DRAIN: begin
          if (engines_idle) begin
            state <= READOUT;
          end
        end
        READOUT: begin
          if (tile_done) begin
            state <= ARMED;
          end
        end
        default: begin
          state <= FILL;
        end
      endcase
    end
  end

  // count records of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_records <= '0;
    end else if ((state == RENDER) && mapper_done) begin
      frame_records <= frame_last ? 8'd0 : frame_records + 8'd1;
    end
  end

  // copy the staged settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_post <= 12'd1024;
      active_window <= 12'd2048;
      active_origin <= 32'hFF80_0000;
      active_step <= 26'h004_0000;
      active_tile <= 4'd0;
      active_records <= 8'd1;
      active_decay <= 2'd1;
      active_level <= 4'd5;
    end else if (enter_armed) begin
      active_post <= staged_post;
      active_window <= staged_window;
      active_origin <= staged_origin;
      active_step <= staged_step;
      active_tile <= staged_tile;
      active_records <= (staged_records == 8'd0) ? 8'd1 : staged_records;
      active_decay <= staged_decay;
      active_level <= staged_level;
    end
  end

  // count beats, records and ignored triggers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      records_done <= '0;
      triggers_ignored <= '0;
      readout_start <= 1'b0;
    end else begin
      if (pair_valid) begin
        beat_count <= beat_count + 32'd1;
      end
      if (mapper_done) begin
        records_done <= records_done + 16'd1;
      end
      if (trigger_seen && (state != ARMED)) begin
        triggers_ignored <= triggers_ignored + 16'd1;
      end
      readout_start <= enter_readout;
    end
  end

  // time the render to its last raster write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      render_timer <= '0;
      render_noted <= '0;
      render_cycles <= '0;
    end else begin
      if (render_start) begin
        render_timer <= 16'd1;
        render_noted <= '0;
      end else begin
        if (render_timer != 16'hFFFF) begin
          render_timer <= render_timer + 16'd1;
        end
        if (raster_write) begin
          render_noted <= render_timer;
        end
      end
      if (enter_readout) begin
        render_cycles <= render_noted;
      end
    end
  end

endmodule
