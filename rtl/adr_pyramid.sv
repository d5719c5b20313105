// Min/max pyramid builder

module adr_pyramid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [7:0]  pair_min,
  input  logic [7:0]  pair_max,
  input  logic [3:0]  read_level,
  output logic [19:0] written_pairs,
  output logic        mem0_busy,
  output logic        mem1_busy,
  input  logic        read_enable,
  input  logic        read_select,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data
);

  localparam int LEVELS = 12;

  function automatic logic [63:0] byte_mask(input logic [3:0] slots);
    return {{16{slots[3]}}, {16{slots[2]}}, {16{slots[1]}}, {16{slots[0]}}};
  endfunction

  logic [LEVELS-1:0] level_valid;
  logic [7:0]        level_min [LEVELS];
  logic [7:0]        level_max [LEVELS];
  logic [LEVELS-1:0] level_complete;
  logic [47:0]       level_staged [LEVELS];
  logic [3:0]        level_slots [LEVELS];
  logic [8:0]        level_address [LEVELS];
  logic [19:0]       level_written [LEVELS];
  logic [LEVELS-1:0] level_write;

  // chain the levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic       in_valid;
    logic [7:0] in_min;
    logic [7:0] in_max;

    if (level == 0) begin : g_input
      assign in_valid = pair_valid;
      assign in_min = pair_min;
      assign in_max = pair_max;
    end else begin : g_input
      assign in_valid = level_valid[level-1];
      assign in_min = level_min[level-1];
      assign in_max = level_max[level-1];
    end

    adr_pyramid_level #(
      .LEVEL (level)
    ) u_level (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (in_valid),
      .in_min        (in_min),
      .in_max        (in_max),
      .written       (level_write[level]),
      .out_valid     (level_valid[level]),
      .out_min       (level_min[level]),
      .out_max       (level_max[level]),
      .complete      (level_complete[level]),
      .staged        (level_staged[level]),
      .slot_enable   (level_slots[level]),
      .address       (level_address[level]),
      .written_pairs (level_written[level])
    );
  end

  // write level 0 as it completes
  logic        mem0_enable;
  logic [8:0]  mem0_address;
  logic [63:0] mem0_dout;

  assign level_write[0] = level_complete[0];
  assign mem0_busy = level_complete[0];
  assign mem0_enable = level_complete[0] | (read_enable & ~read_select);
  assign mem0_address = level_complete[0] ? level_address[0] : read_address;

  adr_sram_1p512x64 u_mem0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (mem0_enable),
    .write      (level_complete[0]),
    .address    (mem0_address),
    .write_data ({level_max[0], level_min[0], level_staged[0]}),
    .write_mask (byte_mask(level_slots[0])),
    .read_data  (mem0_dout)
  );

  // grant the finest pending level
  logic [LEVELS-1:1] pending;
  logic [LEVELS-1:1] pending_next;
  logic [LEVELS-1:1] grant;
  logic [LEVELS-1:1] grant_next;
  logic              finer_pending;
  logic              finer_pending_next;

  always_comb begin
    finer_pending = 1'b0;
    for (int level = 1; level < LEVELS; level++) begin
      grant[level] = pending[level] & ~finer_pending;
      finer_pending = finer_pending | pending[level];
    end
  end

  assign level_write[LEVELS-1:1] = grant;
  assign pending_next = (pending & ~grant) | level_complete[LEVELS-1:1];

  // look ahead to the next cycle's write
  always_comb begin
    finer_pending_next = 1'b0;
    for (int level = 1; level < LEVELS; level++) begin
      grant_next[level] = pending_next[level] & ~finer_pending_next;
      finer_pending_next = finer_pending_next | pending_next[level];
    end
  end

  logic        mem1_write;
  logic [63:0] write_word_next;
  logic [8:0]  write_address_next;
  logic [3:0]  write_slots_next;

  // select the granted word
  always_comb begin
    write_word_next = '0;
    write_address_next = '0;
    write_slots_next = '0;
    for (int level = 1; level < LEVELS; level++) begin
      write_word_next = write_word_next
                      | ({64{grant_next[level]}} & {level_max[level], level_min[level], level_staged[level]});
      write_address_next = write_address_next | ({9{grant_next[level]}} & level_address[level]);
      write_slots_next = write_slots_next | ({4{grant_next[level]}} & level_slots[level]);
    end
  end

  // Register the busy flag and the granted word one cycle ahead, so that
  // u_mem1 sees no arbitration logic in front of its inputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      mem1_write <= 1'b0;
    end else begin
      pending <= pending_next;
      mem1_write <= |pending_next;
    end
  end

  logic        write_clk;
  logic [63:0] write_word;
  logic [8:0]  write_address;
  logic [3:0]  write_slots;

  // load the write register ahead of each write
  adr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (|pending_next),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_address <= '0;
      write_slots <= '0;
    end else begin
      write_word <= write_word_next;
      write_address <= write_address_next;
      write_slots <= write_slots_next;
    end
  end

  assign mem1_busy = mem1_write;

  // drive u_mem1, write first
  logic        mem1_enable;
  logic [8:0]  mem1_address;
  logic [63:0] mem1_dout;

  assign mem1_enable = mem1_write | (read_enable & read_select);
  assign mem1_address = mem1_write ? write_address : read_address;

  adr_sram_1p512x64 u_mem1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (mem1_enable),
    .write      (mem1_write),
    .address    (mem1_address),
    .write_data (write_word),
    .write_mask (byte_mask(write_slots)),
    .read_data  (mem1_dout)
  );

  // A level must not put out its next pair while its word still waits,
  // because the write register takes the word from the level's registers.
  for (genvar level = 1; level < LEVELS; level++) begin : g_hazard
    assert property (@(posedge clk) !(level_valid[level] & pending[level] & ~grant[level]));
  end

  // mark the macro read at each edge
  logic [1:0] read_taken;
  logic       read_from_mem1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= '0;
      read_from_mem1 <= 1'b0;
    end else begin
      read_taken[0] <= read_enable & ~read_select;
      read_taken[1] <= read_enable & read_select;
      if (|read_taken) begin
        read_from_mem1 <= read_taken[1];
      end
    end
  end

  // register DOUT beside each macro
  logic        read0_clk;
  logic        read1_clk;
  logic [63:0] mem0_data;
  logic [63:0] mem1_data;

  adr_clock_gate u_read0_gate (
    .clk       (clk),
    .enable    (read_taken[0]),
    .scan_en   (scan_en),
    .gated_clk (read0_clk)
  );

  adr_clock_gate u_read1_gate (
    .clk       (clk),
    .enable    (read_taken[1]),
    .scan_en   (scan_en),
    .gated_clk (read1_clk)
  );

  always_ff @(posedge read0_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem0_data <= '0;
    end else begin
      mem0_data <= mem0_dout;
    end
  end

  always_ff @(posedge read1_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem1_data <= '0;
    end else begin
      mem1_data <= mem1_dout;
    end
  end

  assign read_data = read_from_mem1 ? mem1_data : mem0_data;

  // show the count of the level being read
  always_comb begin
    written_pairs = '0;
    for (int level = 0; level < LEVELS; level++) begin
      if (read_level == 4'(level)) begin
        written_pairs = level_written[level];
      end
    end
  end

endmodule
