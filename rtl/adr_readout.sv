// Tile readout and raster link

module adr_readout #(
  parameter  int ENGINES = 4,
  localparam int COLUMN_BITS = (ENGINES == 4) ? 4 : 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start,

  output logic [ENGINES-1:0]     engine_read,
  output logic [COLUMN_BITS-1:0] read_column,
  output logic [4:0]             read_pair,
  input  logic [ENGINES-1:0]     engine_valid,
  input  logic [ENGINES*64-1:0]  engine_data,

  output logic [63:0]            rl_data,
  output logic                   rl_valid,
  output logic                   rl_last,
  input  logic                   rl_ready,

  output logic                   tile_done
);

  localparam int ENGINE_BITS = (ENGINES == 4) ? 2 : 1;
  localparam int DEPTH = 8;

  logic readout_clk;
  logic clock_enable;

  // sequencer
  logic        active;
  logic [10:0] word_index;
  logic        issue;
  logic [3:0]  credits;
  logic [3:0]  credits_next;
  logic        has_credit;
  logic        credit_return;
  logic        access_last;
  logic        update_last;

  // FIFO
  logic [63:0] fifo_data [DEPTH];
  logic        fifo_last [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic        fifo_held;
  logic        fifo_write;
  logic [63:0] gathered_data;

  // link register
  logic        link_load;
  logic        fifo_pop;

  // gate the readout logic
  // Every word between its issue and the return of its credit keeps the
  // count below 8, and that covers the read pipeline and the FIFO.
  assign clock_enable = start
                      | active
                      | ~credits[3]
                      | rl_valid
                      | tile_done;

  adr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (readout_clk)
  );

  // issue one word per credit
  assign issue = active && has_credit;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_read
    assign engine_read[engine] = issue && (word_index[5 +: ENGINE_BITS] == ENGINE_BITS'(engine));
  end

  assign read_column = word_index[10 -: COLUMN_BITS];
  assign read_pair = word_index[4:0];

  // count credits
  // A credit comes back in the cycle after its word left the FIFO, so the
  // link's ready never reaches the read issue.
  assign credits_next = credits - {3'd0, issue} + {3'd0, credit_return};

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      word_index <= '0;
      credits <= 4'd8;
      has_credit <= 1'b1;
      credit_return <= 1'b0;
      access_last <= 1'b0;
      update_last <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (issue && &word_index) begin
        active <= 1'b0;
      end
      if (issue) begin
        word_index <= word_index + 11'd1;
      end
      credits <= credits_next;
      has_credit <= credits_next != 4'd0;
      credit_return <= fifo_pop;
      access_last <= issue && &word_index;
      update_last <= access_last;
    end
  end

  // gather the word of the engine that was read
  always_comb begin
    gathered_data = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (engine_valid[engine]) begin
        gathered_data = gathered_data | engine_data[64*engine +: 64];
      end
    end
  end

  assign fifo_write = |engine_valid;

  // store the word in the FIFO
  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        fifo_data[entry] <= '0;
        fifo_last[entry] <= 1'b0;
      end
    end else if (fifo_write) begin
      fifo_data[write_pointer] <= gathered_data;
      fifo_last[write_pointer] <= update_last;
    end
  end

  // move the FIFO pointers
  assign fifo_held = fifo_count != 4'd0;
  assign link_load = !rl_valid || rl_ready;
  assign fifo_pop = link_load && fifo_held;

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, fifo_write} - {3'd0, fifo_pop};
    end
  end

  // load the link register
  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      rl_data <= '0;
      rl_valid <= 1'b0;
      rl_last <= 1'b0;
    end else if (link_load) begin
      rl_valid <= fifo_held;
      if (fifo_held) begin
        rl_data <= fifo_data[read_pointer];
        rl_last <= fifo_last[read_pointer];
      end
    end
  end

  // flag the tile's last word one cycle after the link took it
  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= rl_valid && rl_ready && rl_last;
    end
  end

endmodule
