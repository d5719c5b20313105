// AHB-Lite register slave

module adr_ahb_regs #(
  parameter int ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic [11:0] post,
  output logic [11:0] window,
  output logic [31:0] origin,
  output logic [25:0] step,
  output logic [3:0]  tile,
  output logic [7:0]  records,
  output logic [1:0]  decay,
  output logic        load_request,
  input  logic        load_accept,
  input  logic        load_busy,
  input  logic [5:0]  status,
  input  logic [31:0] beat_count,
  input  logic [15:0] records_done,
  input  logic [15:0] triggers_ignored,
  input  logic [15:0] render_cycles,
  input  logic [7:0]  step_cycles,
  input  logic [7:0]  loads_done
);

  // number the register words by offset / 4
  localparam logic [3:0] ID_WORD      = 4'd0;
  localparam logic [3:0] CONTROL_WORD = 4'd1;
  localparam logic [3:0] STATUS_WORD  = 4'd2;
  localparam logic [3:0] POST_WORD    = 4'd4;
  localparam logic [3:0] WINDOW_WORD  = 4'd5;
  localparam logic [3:0] ORIGIN_WORD  = 4'd6;
  localparam logic [3:0] STEP_WORD    = 4'd7;
  localparam logic [3:0] TILE_WORD    = 4'd8;
  localparam logic [3:0] PERSIST_WORD = 4'd9;
  localparam logic [3:0] BEATS_WORD   = 4'd12;
  localparam logic [3:0] RECORDS_WORD = 4'd13;
  localparam logic [3:0] TIMING_WORD  = 4'd14;
  localparam logic [3:0] LOADS_WORD   = 4'd15;

  // name the transfer types
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  // build the identity and the STEP limit
  localparam logic [3:0]  ENGINE_FIELD = 4'(ENGINES);
  localparam logic [31:0] ID_VALUE     = {24'h414452, ENGINE_FIELD, 4'h1};
  localparam logic [25:0] STEP_LIMIT   = 26'h200_0000;

  logic [3:0]  word;
  logic        mapped;
  logic        settings_word;
  logic        transfer;
  logic        transfer_error;
  logic        read_taken;
  logic        write_pending;
  logic [3:0]  write_word;
  logic        write_commit;
  logic        settings_strobe;
  logic        register_clk;
  logic        load_set;
  logic        load_again;
  logic        load_next;
  logic [25:0] step_written;
  logic [11:0] post_next;
  logic [11:0] window_next;
  logic [31:0] origin_next;
  logic [25:0] step_next;
  logic [3:0]  tile_next;
  logic [7:0]  records_next;
  logic [1:0]  decay_next;
  logic [31:0] read_value;

  // decode the address phase
  assign word = haddr[5:2];
  assign settings_word = (word >= POST_WORD) && (word <= PERSIST_WORD);
  assign transfer = hsel && (htrans == NONSEQ || htrans == SEQ) && hready;

  // flag the holes in the map
  always_comb begin
    case (word)
      4'd3, 4'd10, 4'd11: mapped = 1'b0;
      default:            mapped = 1'b1;
    endcase
  end

  // answer a bad size, alignment or offset with ERROR
  assign transfer_error = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || (haddr[11:6] != 6'd0) || !mapped;
  assign read_taken = transfer && !hwrite && !transfer_error;

  // commit the write at the end of its last data phase cycle
  assign write_commit = write_pending && hreadyout;
  assign settings_strobe = write_commit && (write_word >= POST_WORD) && (write_word <= PERSIST_WORD);

  // clamp STEP to 2^15 samples per column, judged on the whole written word
  assign step_written = (hwdata > 32'h0200_0000) ? STEP_LIMIT : hwdata[25:0];

  // form the settings as they stand after this cycle
  assign post_next = (settings_strobe && write_word == POST_WORD) ? hwdata[11:0] : post;
  assign window_next = (settings_strobe && write_word == WINDOW_WORD) ? hwdata[11:0] : window;
  assign origin_next = (settings_strobe && write_word == ORIGIN_WORD) ? hwdata : origin;
  assign step_next = (settings_strobe && write_word == STEP_WORD) ? step_written : step;
  assign tile_next = (settings_strobe && write_word == TILE_WORD) ? hwdata[3:0] : tile;
  assign records_next = (settings_strobe && write_word == PERSIST_WORD) ? hwdata[7:0] : records;
  assign decay_next = (settings_strobe && write_word == PERSIST_WORD) ? hwdata[9:8] : decay;

  // form the LOAD bit
  // A LOAD written during a hand-over is kept in load_again, so that the
  // accept of the current hand-over leaves LOAD set for a new one.
  assign load_set = write_commit && (write_word == CONTROL_WORD) && hwdata[0];
  assign load_next = load_set || (load_accept ? load_again : load_request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_request <= 1'b0;
      load_again <= 1'b0;
    end else begin
      load_request <= load_next;
      load_again <= load_busy && !load_accept && (load_again || load_set);
    end
  end

  // select read data, with the write of this cycle bypassed
  always_comb begin
    case (word)
      ID_WORD:      read_value = ID_VALUE;
      CONTROL_WORD: read_value = {31'd0, load_next};
      STATUS_WORD:  read_value = {26'd0, status};
      POST_WORD:    read_value = {20'd0, post_next};
      WINDOW_WORD:  read_value = {20'd0, window_next};
      ORIGIN_WORD:  read_value = origin_next;
      STEP_WORD:    read_value = {6'd0, step_next};
      TILE_WORD:    read_value = {28'd0, tile_next};
      PERSIST_WORD: read_value = {22'd0, decay_next, records_next};
      BEATS_WORD:   read_value = beat_count;
      RECORDS_WORD: read_value = {triggers_ignored, records_done};
      TIMING_WORD:  read_value = {8'd0, step_cycles, render_cycles};
      LOADS_WORD:   read_value = {24'd0, loads_done};
      default:      read_value = 32'd0;
    endcase
  end

  // sequence the transfer response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      write_pending <= 1'b0;
      write_word <= 4'd0;
    end else begin
      hrdata <= read_taken ? read_value : 32'd0;
      if (hresp && !hreadyout) begin
        hreadyout <= 1'b1;
      end else if (write_pending && !hreadyout) begin
        hreadyout <= !load_busy;
      end else begin
        hreadyout <= !(transfer && (transfer_error || (hwrite && settings_word && load_busy)));
        hresp <= transfer && transfer_error;
        write_pending <= transfer && hwrite && !transfer_error;
        write_word <= word;
      end
    end
  end

  // gate the register file clock
  adr_clock_gate u_register_gate (
    .clk       (clk),
    .enable    (settings_strobe),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  // hold the settings
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      post <= 12'd1024;
      window <= 12'd2048;
      origin <= 32'hFF80_0000;
      step <= 26'h004_0000;
      tile <= 4'd0;
      records <= 8'd1;
      decay <= 2'd1;
    end else begin
      post <= post_next;
      window <= window_next;
      origin <= origin_next;
      step <= step_next;
      tile <= tile_next;
      records <= records_next;
      decay <= decay_next;
    end
  end

endmodule
