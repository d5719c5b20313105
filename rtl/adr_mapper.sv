// Zoom mapper

module adr_mapper #(
  parameter int ENGINES = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             render_start,
  input  logic [19:0]                      trigger_beat,
  input  logic [11:0]                      post,
  input  logic [11:0]                      window,
  input  logic [31:0]                      origin,
  input  logic [25:0]                      step,
  input  logic [3:0]                       tile,
  input  logic [3:0]                       level,
  input  logic                             load_commit,
  output logic [3:0]                       read_level,
  input  logic [19:0]                      written_pairs,
  input  logic                             mem0_busy,
  input  logic                             mem1_busy,
  output logic                             read_enable,
  output logic                             read_select,
  output logic [8:0]                       read_address,
  input  logic [63:0]                      read_data,
  output logic [ENGINES-1:0]               span_valid,
  output logic [$clog2(64 / ENGINES)-1:0]  span_column,
  output logic [7:0]                       span_lo,
  output logic [7:0]                       span_hi,
  output logic                             span_measure,
  input  logic [ENGINES-1:0]               queue_full,
  input  logic                             measured_write,
  output logic                             mapper_done,
  output logic                             overrun,
  output logic [7:0]                       step_cycles
);

  localparam int ENGINE_BITS = $clog2(ENGINES);

  typedef enum logic [3:0] {
    IDLE,
    SETUP1,
    SETUP2,
    SETUP3,
    COL_A,
    COL_B,
    READ,
    WAIT1,
    WAIT2,
    DISPATCH
  } state_t;

  state_t state;

  // render constants
  logic [19:0]        trigger;
  logic [12:0]        end_sum;
  logic [12:0]        end_rel;
  logic [29:0]        tile_product;
  logic [32:0]        origin_absolute;
  logic signed [27:0] lo_rel;
  logic signed [27:0] hi_rel;
  logic [19:0]        record_first;
  logic [19:0]        record_last;

  // level constants
  logic        coarse;
  logic        split;
  logic [19:0] present_mask;
  logic [19:0] rewrite_mask;
  logic [17:0] word_mask;
  logic [8:0]  address_base;
  logic [8:0]  address_mask;

  // column positions
  logic signed [27:0] sample_here;
  logic signed [37:0] position_next;
  logic [19:0]        beat_here;
  logic [32:0]        absolute_next;
  logic [5:0]         column;

  // word walk
  logic [19:0] end_beat;
  logic [17:0] word;
  logic [17:0] last_word;
  logic [1:0]  first_slot;
  logic [1:0]  last_slot;
  logic        first_read;
  logic [19:0] needed_prior;
  logic [19:0] needed_here;
  logic [19:0] needed_next;
  logic        present_hold;
  logic        present_bump;
  logic        rewrite_hold;
  logic        rewrite_bump;
  logic        count_bit;

  // merge pipeline
  logic [1:0] merge_valid;
  logic [3:0] merge_slots [2];

  logic       measure_pending;
  logic [7:0] step_timer;

  // record end rounding to a pair
  logic [10:0] granule_mask;
  logic [12:0] granule_pad;

  assign granule_mask = 11'h7FF >> (4'd11 - level);
  assign granule_pad = (~end_sum + 13'd1) & {2'b00, granule_mask};

  // tile offset as four shifted adds
  logic [29:0] tile_term [4];

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tile_term[bit_index] = tile[bit_index] ? (30'(step) << bit_index) : 30'd0;
    end
  end

  // column bounds
  logic signed [27:0] sample_next;
  logic               before_start;
  logic               outside;
  logic               single_sample;
  logic               capped;
  logic               next_beat_start;
  logic [19:0]        end_beat_next;

  assign sample_next = position_next[37:10];
  assign before_start = (sample_here < lo_rel);
  assign outside = (sample_here >= hi_rel) || (before_start && (sample_next <= lo_rel));
  assign single_sample = (sample_next == sample_here);
  assign capped = (sample_next > hi_rel);
  assign next_beat_start = (absolute_next[12:10] == 3'd0);

  // last beat of the column
  always_comb begin
    if (single_sample) begin
      end_beat_next = beat_here;
    end else if (capped) begin
      end_beat_next = record_last;
    end else begin
      end_beat_next = absolute_next[32:13] - {19'd0, next_beat_start};
    end
  end

  // first pair and word of the column
  logic [19:0] first_pair;
  logic [19:0] first_word_pair;
  logic [19:0] pair_unit;

  // Shift the first pair here rather than in COL_B, so that the grant test of the first read can be prepared in COL_B.
  assign first_pair = beat_here >> read_level;
  assign first_word_pair = coarse ? first_pair : {first_pair[19:2], 2'b00};
  assign pair_unit = coarse ? 20'd1 : 20'd4;

  // last pair of the column
  logic [19:0] last_pair;

  assign last_pair = end_beat >> read_level;

  // grant test for the current and next word
  function automatic logic [1:0] check_word(input logic [19:0] distance,
                                            input logic [19:0] top_mask,
                                            input logic [19:0] old_mask);
    logic present;
    present = ~|(distance & top_mask);
    return {present & |(distance & old_mask), present};
  endfunction

  logic [1:0] check_prior;
  logic [1:0] check_here;
  logic [1:0] check_next;

  assign check_prior = check_word(written_pairs - needed_prior, present_mask, rewrite_mask);
  assign check_here = check_word(written_pairs - needed_here, present_mask, rewrite_mask);
  assign check_next = check_word(written_pairs - needed_next, present_mask, rewrite_mask);

  // The grant tests were evaluated on last cycle's count. The count moves by one word at most, which toggles bit 2 (bit 0 above level 9).
  logic count_moved;
  logic present;
  logic rewrite;
  logic macro_busy;
  logic grant;
  logic last_read;

  assign count_moved = (coarse ? written_pairs[0] : written_pairs[2]) ^ count_bit;
  assign present = count_moved ? present_bump : present_hold;
  assign rewrite = count_moved ? rewrite_bump : rewrite_hold;
  assign macro_busy = read_select ? mem1_busy : mem0_busy;
  assign grant = (state == READ) && present && !macro_busy;
  assign last_read = (word == last_word);
  assign read_enable = grant;

  // Levels 5 to 9 read one pair at a time, from the word that holds it.
  logic [17:0] word_following;
  logic [8:0]  word_address;
  logic [8:0]  following_address;

  assign word_following = word + 18'd1;
  assign word_address = split ? word[10:2] : word[8:0];
  assign following_address = split ? word_following[10:2] : word_following[8:0];

  // slots merged from the granted word
  logic [3:0] slots;

  always_comb begin
    if (read_level == 4'd11) begin
      slots = 4'b0100;
    end else if (read_level == 4'd10) begin
      slots = word[0] ? 4'b0010 : 4'b0001;
    end else if (coarse) begin
      slots = 4'b0001 << word[1:0];
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        slots[slot] = (!first_read || slot >= first_slot) && (!last_read || slot <= last_slot);
      end
    end
  end

  // merge of the read word
  logic [7:0] slot_lo [4];
  logic [7:0] slot_hi [4];
  logic [7:0] pair_lo [2];
  logic [7:0] pair_hi [2];
  logic [7:0] word_lo;
  logic [7:0] word_hi;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_lo[slot] = merge_slots[1][slot] ? read_data[16 * slot +: 8] : 8'hFF;
      slot_hi[slot] = merge_slots[1][slot] ? read_data[16 * slot + 8 +: 8] : 8'h00;
    end
    for (int half = 0; half < 2; half++) begin
      pair_lo[half] = (slot_lo[2 * half] < slot_lo[2 * half + 1]) ? slot_lo[2 * half] : slot_lo[2 * half + 1];
      pair_hi[half] = (slot_hi[2 * half] > slot_hi[2 * half + 1]) ? slot_hi[2 * half] : slot_hi[2 * half + 1];
    end
    word_lo = (pair_lo[0] < pair_lo[1]) ? pair_lo[0] : pair_lo[1];
    word_hi = (pair_hi[0] > pair_hi[1]) ? pair_hi[0] : pair_hi[1];
  end

  // span push and column step
  logic [ENGINE_BITS-1:0] engine;
  logic                   push;
  logic                   column_step;

  assign engine = column[ENGINE_BITS-1:0];
  assign push = (state == DISPATCH) && !queue_full[engine];
  assign column_step = (state == SETUP3) || ((state == COL_A) && outside) || push;
  assign mapper_done = (column == 6'd63) && (((state == COL_A) && outside) || push);
  assign span_column = column[5:ENGINE_BITS];
  assign span_measure = measure_pending;

  always_comb begin
    span_valid = '0;
    span_valid[engine] = push;
  end

  // state sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (render_start) begin
            state <= SETUP1;
          end
        end
        SETUP1: begin
          state <= SETUP2;
        end
        SETUP2: begin
          state <= SETUP3;
        end
        SETUP3: begin
          state <= COL_A;
        end
        COL_A: begin
          if (mapper_done) begin
            state <= IDLE;
          end else if (!outside) begin
            state <= COL_B;
          end
        end
        COL_B: begin
          state <= READ;
        end
        READ: begin
          if (grant && last_read) begin
            state <= WAIT1;
          end
        end
        WAIT1: begin
          state <= WAIT2;
        end
        WAIT2: begin
          state <= DISPATCH;
        end
        DISPATCH: begin
          if (mapper_done) begin
            state <= IDLE;
          end else if (push) begin
            state <= COL_A;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // trigger capture and level constants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger <= '0;
      end_sum <= '0;
      read_level <= '0;
      read_select <= 1'b0;
      coarse <= 1'b0;
      split <= 1'b0;
      present_mask <= '0;
      rewrite_mask <= '0;
      word_mask <= '0;
      address_base <= '0;
      address_mask <= '0;
    end else if ((state == IDLE) && render_start) begin
      trigger <= trigger_beat;
      end_sum <= 13'(trigger_beat[10:0] & granule_mask) + 13'(post);
      read_level <= level;
      read_select <= (level != 4'd0);
      coarse <= (level >= 4'd5);
      split <= (level >= 4'd5) && (level <= 4'd9);
      present_mask <= 20'h80000 >> level;
      rewrite_mask <= 20'h7F800 >> level;
      word_mask <= (level >= 4'd5) ? 18'(20'hFFFFF >> level) : 18'h3FFFF >> level;
      if (level >= 4'd10) begin
        address_base <= 9'd511;
        address_mask <= 9'd0;
      end else begin
        address_base <= 9'(10'd512 - (11'd1024 >> level));
        address_mask <= 9'h1FF >> level;
      end
    end
  end

  // record bounds and tile origin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_rel <= '0;
      tile_product <= '0;
      origin_absolute <= '0;
      lo_rel <= '0;
      hi_rel <= '0;
      record_first <= '0;
      record_last <= '0;
    end else begin
      if (state == SETUP1) begin
        end_rel <= 13'(post) + granule_pad;
        tile_product <= (tile_term[0] + tile_term[1]) + (tile_term[2] + tile_term[3]);
        origin_absolute <= 33'($signed(origin)) + {trigger, 13'd0};
      end
      if (state == SETUP2) begin
        lo_rel <= 28'($signed({1'b0, end_rel} - {2'b00, window})) <<< 3;
        hi_rel <= $signed({12'd0, end_rel, 3'd0});
        record_first <= trigger + 20'(end_rel) - 20'(window);
        record_last <= trigger + 20'(end_rel) - 20'd1;
      end
    end
  end

  // column positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_here <= '0;
      position_next <= '0;
      beat_here <= '0;
      absolute_next <= '0;
      column <= '0;
    end else if (state == SETUP2) begin
      position_next <= 38'($signed(origin)) + $signed({2'b00, tile_product, 6'd0});
      absolute_next <= origin_absolute + {tile_product[26:0], 6'd0};
    end else if (column_step) begin
      sample_here <= sample_next;
      position_next <= position_next + $signed({12'd0, step});
      beat_here <= (sample_next < lo_rel) ? record_first : absolute_next[32:13];
      absolute_next <= absolute_next + 33'(step);
      column <= (state == SETUP3) ? 6'd0 : column + 6'd1;
    end
  end

  // word walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_beat <= '0;
      word <= '0;
      last_word <= '0;
      first_slot <= '0;
      last_slot <= '0;
      first_read <= 1'b0;
      needed_prior <= '0;
      needed_here <= '0;
      needed_next <= '0;
      read_address <= '0;
    end else begin
      case (state)
        COL_A: begin
          end_beat <= end_beat_next;
          word <= coarse ? first_pair[17:0] : first_pair[19:2];
          first_slot <= first_pair[1:0];
          needed_prior <= first_word_pair;
          needed_here <= first_word_pair + pair_unit;
          needed_next <= first_word_pair + (pair_unit << 1);
        end
        COL_B: begin
          last_word <= coarse ? last_pair[17:0] : last_pair[19:2];
          last_slot <= last_pair[1:0];
          first_read <= 1'b1;
          read_address <= address_base | (word_address & address_mask);
        end
        READ: begin
          if (grant) begin
            word <= word_following & word_mask;
            first_read <= 1'b0;
            needed_prior <= needed_here;
            needed_here <= needed_next;
            needed_next <= needed_next + pair_unit;
            read_address <= address_base | (following_address & address_mask);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // grant tests for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_hold <= 1'b0;
      present_bump <= 1'b0;
      rewrite_hold <= 1'b0;
      rewrite_bump <= 1'b0;
      count_bit <= 1'b0;
    end else begin
      count_bit <= coarse ? written_pairs[0] : written_pairs[2];
      if (grant) begin
        {rewrite_hold, present_hold} <= check_next;
        {rewrite_bump, present_bump} <= check_here;
      end else begin
        {rewrite_hold, present_hold} <= check_here;
        {rewrite_bump, present_bump} <= check_prior;
      end
    end
  end

  // merge pipeline and span bounds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= '0;
      merge_slots[0] <= '0;
      merge_slots[1] <= '0;
      span_lo <= 8'hFF;
      span_hi <= 8'h00;
    end else begin
      merge_valid <= {merge_valid[0], grant};
      merge_slots[0] <= slots;
      merge_slots[1] <= merge_slots[0];
      if (state == COL_B) begin
        span_lo <= 8'hFF;
        span_hi <= 8'h00;
      end else if (merge_valid[1]) begin
        span_lo <= (word_lo < span_lo) ? word_lo : span_lo;
        span_hi <= (word_hi > span_hi) ? word_hi : span_hi;
      end
    end
  end

  // step measurement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_pending <= 1'b0;
      step_timer <= '0;
      step_cycles <= '0;
    end else begin
      if ((state == IDLE) && render_start) begin
        measure_pending <= 1'b1;
      end else if (push) begin
        measure_pending <= 1'b0;
      end
      if (column_step && measure_pending && !push) begin
        step_timer <= 8'd1;
      end else if (step_timer != 8'hFF) begin
        step_timer <= step_timer + 8'd1;
      end
      if (measured_write) begin
        step_cycles <= step_timer;
      end
    end
  end

  // sticky overrun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= (overrun && !load_commit) || (grant && rewrite);
    end
  end

endmodule
