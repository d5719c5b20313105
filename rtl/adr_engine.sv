// Column engine

module adr_engine #(
  parameter  int ENGINES = 4,
  localparam int COLUMN_BITS = (ENGINES == 4) ? 4 : 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   span_valid,
  input  logic [COLUMN_BITS-1:0] span_column,
  input  logic [7:0]             span_lo,
  input  logic [7:0]             span_hi,
  input  logic                   span_measure,
  output logic                   queue_full,

  output logic                   idle,
  output logic                   clear_done,
  output logic                   render_write,
  output logic                   measured_write,

  input  logic                   readout_read,
  input  logic [COLUMN_BITS-1:0] readout_column,
  input  logic [4:0]             readout_pair,
  input  logic [1:0]             decay,
  output logic                   readout_valid,
  output logic [63:0]            readout_data
);

  localparam int BANKS = 8 / ENGINES;
  localparam int BANK_BITS = (BANKS == 2) ? 1 : 2;

  logic engine_clk;
  logic clock_enable;

  // span queue, head entry
  logic                   head_valid;
  logic [COLUMN_BITS-1:0] head_column;
  logic [1:0]             head_lo_pixel;
  logic [7:0]             head_hi;
  logic                   head_measure;
  logic                   head_first;
  logic [5:0]             issue_word;

  // span queue, second entry
  logic                   tail_valid;
  logic [COLUMN_BITS-1:0] tail_column;
  logic [7:0]             tail_lo;
  logic [7:0]             tail_hi;
  logic                   tail_measure;

  // issue stage
  logic                   issue_last;
  logic [BANKS-1:0]       issue_bank;
  logic [8:0]             issue_address;
  logic                   match_access;
  logic                   match_update;
  logic [3:0]             issue_hits;
  logic [BANKS-1:0]       readout_banks;

  // port A
  logic [BANKS-1:0]       bank_read_enable;
  logic [8:0]             read_address;

  // access stage
  logic [8:0]             access_address;
  logic [BANKS-1:0]       access_render_banks;
  logic [BANKS-1:0]       access_readout_banks;
  logic [3:0]             access_hits;
  logic                   access_measure;
  logic                   access_forward_recent;
  logic                   access_forward_older;

  // update stage
  logic [8:0]             update_address;
  logic [BANKS-1:0]       update_render_banks;
  logic [BANKS-1:0]       update_source_banks;
  logic [BANKS-1:0]       update_readout_banks;
  logic [3:0]             update_hits;
  logic                   update_measure;
  logic                   update_forward_recent;
  logic                   update_forward_older;

  // raster loop data
  logic [31:0]            bank_read_data [BANKS];
  logic [31:0]            read_register [BANKS];
  logic [31:0]            old_word;
  logic [31:0]            new_word;
  logic [31:0]            write_data_recent;
  logic [31:0]            write_data_older;

  // port B
  logic [BANKS-1:0]       bank_write_enable;
  logic [8:0]             write_address;
  logic [31:0]            bank_write_data [BANKS];

  // clear sweep
  logic [8:0]             clear_address;

  // gate the engine logic
  assign clock_enable = ~clear_done
                      | span_valid
                      | head_valid
                      | readout_read
                      | (|access_render_banks)
                      | (|access_readout_banks)
                      | (|update_render_banks)
                      | (|update_readout_banks);

  adr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // decode the issued word
  assign issue_last = issue_word == head_hi[7:2];
  assign issue_address = {head_column, issue_word[5:BANK_BITS]};

  always_comb begin
    issue_bank = '0;
    issue_bank[issue_word[BANK_BITS-1:0]] = 1'b1;
  end

  // compare with the two words in flight
  // An empty stage holds no bank bit, so it never matches.
  assign match_access = (access_render_banks == issue_bank) && (access_address == issue_address);
  assign match_update = (update_render_banks == issue_bank) && (update_address == issue_address);

  // mark the rows of the span in this word
  assign issue_hits = (head_first ? 4'b1111 << head_lo_pixel : 4'b1111)
                    & (issue_last ? 4'b1111 >> ~head_hi[1:0] : 4'b1111);

  // select the banks of a readout pair
  if (BANKS == 2) begin : g_readout_two
    assign readout_banks = 2'b11;
  end else begin : g_readout_four
    assign readout_banks = readout_pair[0] ? 4'b1100 : 4'b0011;
  end

  // drive port A
  // A matching word takes its old value from the forwarded write, and its
  // read is dropped because it would meet that write on one edge.
  assign bank_read_enable = (head_valid && !match_access && !match_update) ? issue_bank
                          : (readout_read ? readout_banks : '0);
  assign read_address = readout_read ? {readout_column, readout_pair[4:BANK_BITS-1]} : issue_address;

  // advance the span queue
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_column <= '0;
      head_lo_pixel <= '0;
      head_hi <= '0;
      head_measure <= 1'b0;
      head_first <= 1'b0;
      issue_word <= '0;
      tail_valid <= 1'b0;
      tail_column <= '0;
      tail_lo <= '0;
      tail_hi <= '0;
      tail_measure <= 1'b0;
    end else begin
      if (!head_valid || issue_last) begin
        if (tail_valid) begin
          head_valid <= 1'b1;
          head_column <= tail_column;
          head_lo_pixel <= tail_lo[1:0];
          head_hi <= tail_hi;
          head_measure <= tail_measure;
          head_first <= 1'b1;
          issue_word <= tail_lo[7:2];
        end else if (span_valid) begin
          head_valid <= 1'b1;
          head_column <= span_column;
          head_lo_pixel <= span_lo[1:0];
          head_hi <= span_hi;
          head_measure <= span_measure;
          head_first <= 1'b1;
          issue_word <= span_lo[7:2];
        end else begin
          head_valid <= 1'b0;
        end
        tail_valid <= 1'b0;
      end else begin
        issue_word <= issue_word + 6'd1;
        head_first <= 1'b0;
        if (span_valid) begin
          tail_valid <= 1'b1;
          tail_column <= span_column;
          tail_lo <= span_lo;
          tail_hi <= span_hi;
          tail_measure <= span_measure;
        end
      end
    end
  end

  assign queue_full = tail_valid;

  // register the access stage
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_address <= '0;
      access_render_banks <= '0;
      access_readout_banks <= '0;
      access_hits <= '0;
      access_measure <= 1'b0;
      access_forward_recent <= 1'b0;
      access_forward_older <= 1'b0;
    end else begin
      access_address <= read_address;
      access_render_banks <= head_valid ? issue_bank : '0;
      access_readout_banks <= readout_read ? readout_banks : '0;
      access_hits <= issue_hits;
      access_measure <= head_valid && head_first && head_measure;
      access_forward_recent <= head_valid && match_access;
      access_forward_older <= head_valid && !match_access && match_update;
    end
  end

  // register the update stage
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_address <= '0;
      update_render_banks <= '0;
      update_source_banks <= '0;
      update_readout_banks <= '0;
      update_hits <= '0;
      update_measure <= 1'b0;
      update_forward_recent <= 1'b0;
      update_forward_older <= 1'b0;
    end else begin
      update_address <= access_address;
      update_render_banks <= access_render_banks;
      update_source_banks <= (access_forward_recent || access_forward_older) ? '0 : access_render_banks;
      update_readout_banks <= access_readout_banks;
      update_hits <= access_hits;
      update_measure <= access_measure;
      update_forward_recent <= access_forward_recent;
      update_forward_older <= access_forward_older;
    end
  end

  // capture each bank's read data
  // DOUT arrives late in the cycle, so it feeds the register with no logic.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_register[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_register[bank] <= bank_read_data[bank];
      end
    end
  end

  // pick the old word
  always_comb begin
    old_word = '0;
    if (update_forward_recent) begin
      old_word = write_data_recent;
    end
    if (update_forward_older) begin
      old_word = old_word | write_data_older;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (update_source_banks[bank]) begin
        old_word = old_word | read_register[bank];
      end
    end
  end

  // count the hits with saturation
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_count
    logic [7:0] count;

    assign count = old_word[8*pixel +: 8];
    assign new_word[8*pixel +: 8] = (update_hits[pixel] && count != 8'hff) ? count + 8'd1 : count;
  end

  // keep the last two writes for forwarding
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_recent <= '0;
      write_data_older <= '0;
    end else begin
      write_data_recent <= new_word;
      write_data_older <= write_data_recent;
    end
  end

  // sweep every address after reset
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 9'd1;
      clear_done <= &clear_address;
    end
  end

  // drive port B
  // The clear writes zero because neither data source is selected.
  assign write_address = clear_done ? update_address : clear_address;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_write
    logic [31:0] decayed;

    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_decay
      logic [7:0] count;

      assign count = read_register[bank][8*pixel +: 8];
      assign decayed[8*pixel +: 8] = (decay == 2'd3) ? 8'd0 : count >> decay;
    end

    assign bank_write_enable[bank] = !clear_done || update_render_banks[bank] || update_readout_banks[bank];
    assign bank_write_data[bank] = ({32{update_render_banks[bank]}} & new_word)
                                 | ({32{update_readout_banks[bank]}} & decayed);
  end

  // raster banks
  adr_sram_2p512x32 u_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[0]),
    .read_address  (read_address),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (write_address),
    .write_data    (bank_write_data[0])
  );

  adr_sram_2p512x32 u_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[1]),
    .read_address  (read_address),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (write_address),
    .write_data    (bank_write_data[1])
  );

  if (BANKS == 4) begin : g_upper_banks
    adr_sram_2p512x32 u_bank2 (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (bank_read_enable[2]),
      .read_address  (read_address),
      .read_data     (bank_read_data[2]),
      .write_enable  (bank_write_enable[2]),
      .write_address (write_address),
      .write_data    (bank_write_data[2])
    );

    adr_sram_2p512x32 u_bank3 (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (bank_read_enable[3]),
      .read_address  (read_address),
      .read_data     (bank_read_data[3]),
      .write_enable  (bank_write_enable[3]),
      .write_address (write_address),
      .write_data    (bank_write_data[3])
    );
  end

  // report the engine state
  assign idle = !head_valid && !(|access_render_banks) && !(|update_render_banks);
  assign render_write = |update_render_banks;
  assign measured_write = update_measure;

  // return a readout pair
  assign readout_valid = |update_readout_banks;

  if (BANKS == 2) begin : g_pair_two
    assign readout_data = {read_register[1], read_register[0]};
  end else begin : g_pair_four
    assign readout_data = update_readout_banks[2] ? {read_register[3], read_register[2]}
                                                  : {read_register[1], read_register[0]};
  end

endmodule
