// Pyramid level

module adr_pyramid_level #(
  parameter int LEVEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [7:0]  in_min,
  input  logic [7:0]  in_max,
  input  logic        written,
  output logic        out_valid,
  output logic [7:0]  out_min,
  output logic [7:0]  out_max,
  output logic        complete,
  output logic [47:0] staged,
  output logic [3:0]  slot_enable,
  output logic [8:0]  address,
  output logic [19:0] written_pairs
);

  logic gated_clk;
  logic clock_enable;

  // gate the level clock
  assign clock_enable = in_valid | out_valid | written;

  adr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // pass or merge the pairs
  if (LEVEL == 0) begin : g_beat
    assign out_valid = in_valid;
    assign out_min = in_min;
    assign out_max = in_max;
  end else begin : g_merge
    logic       holding;
    logic [7:0] hold_min;
    logic [7:0] hold_max;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        holding <= 1'b0;
        hold_min <= '0;
        hold_max <= '0;
        out_valid <= 1'b0;
        out_min <= '0;
        out_max <= '0;
      end else begin
        out_valid <= in_valid & holding;

        // hold an even pair
        if (in_valid) begin
          holding <= ~holding;
        end
        if (in_valid & ~holding) begin
          hold_min <= in_min;
          hold_max <= in_max;
        end

        // merge with the odd pair
        if (in_valid & holding) begin
          out_min <= (in_min < hold_min) ? in_min : hold_min;
          out_max <= (in_max > hold_max) ? in_max : hold_max;
        end
      end
    end
  end

  if (LEVEL <= 4) begin : g_word
    localparam int WORD_BITS = 18 - LEVEL;
    localparam logic [8:0] ADDRESS_BASE = (LEVEL == 0) ? 9'd0 : 9'(512 - (1024 >> LEVEL));

    logic [1:0]           slot;
    logic [WORD_BITS-1:0] written_words;

    // stage slots 0 to 2
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
        staged <= '0;
      end else if (out_valid) begin
        slot <= slot + 2'd1;
        for (int index = 0; index < 3; index++) begin
          if (slot == 2'(index)) begin
            staged[16*index +: 16] <= {out_max, out_min};
          end
        end
      end
    end

    assign complete = out_valid & (slot == 2'd3);
    assign slot_enable = 4'b1111;

    // count written words
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        written_words <= '0;
      end else if (written) begin
        written_words <= written_words + 1'b1;
      end
    end

    assign written_pairs = 20'({written_words, 2'b00});

    // Take the word address from the written count, which equals the index of
    // the completed word until that word is written.
    assign address = ADDRESS_BASE | 9'(written_words[8-LEVEL:0]);
  end else begin : g_pair
    localparam int PAIR_BITS = 20 - LEVEL;

    logic [PAIR_BITS-1:0] written_count;

    // Repeat the pair in every slot, since the byte mask picks its slot.
    assign complete = out_valid;
    assign staged = {3{out_max, out_min}};

    // The written count is the index of the completed pair until it is written.
    if (LEVEL <= 8) begin : g_ring
      localparam logic [8:0] ADDRESS_BASE = 9'(512 - (1024 >> LEVEL));

      assign address = ADDRESS_BASE | 9'(written_count[10-LEVEL:2]);
      assign slot_enable = 4'b0001 << written_count[1:0];
    end else if (LEVEL == 9) begin : g_single_word
      assign address = 9'd510;
      assign slot_enable = 4'b0001 << written_count[1:0];
    end else if (LEVEL == 10) begin : g_alternate
      assign address = 9'd511;
      assign slot_enable = {2'b00, written_count[0], ~written_count[0]};
    end else begin : g_fixed
      assign address = 9'd511;
      assign slot_enable = 4'b0100;
    end

    // count written pairs
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        written_count <= '0;
      end else if (written) begin
        written_count <= written_count + 1'b1;
      end
    end

    assign written_pairs = 20'(written_count);
  end

endmodule
