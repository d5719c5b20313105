// Beat ingest

module adr_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_trigger,
  output logic        pair_valid,
  output logic        pair_trigger,
  output logic [7:0]  pair_min,
  output logic [7:0]  pair_max
);

  function automatic logic [7:0] minimum(input logic [7:0] a, input logic [7:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [7:0] maximum(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [63:0] sample_data;
  logic        sample_valid;
  logic        sample_trigger;

  logic        half_valid;
  logic        half_trigger;
  logic [7:0]  low_min;
  logic [7:0]  low_max;
  logic [7:0]  high_min;
  logic [7:0]  high_max;

  // register the inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
      sample_valid <= 1'b0;
      sample_trigger <= 1'b0;
    end else begin
      sample_data <= smp_data;
      sample_valid <= smp_valid;
      sample_trigger <= smp_trigger;
    end
  end

  // reduce samples 0-3 and 4-7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_trigger <= 1'b0;
      low_min <= '0;
      low_max <= '0;
      high_min <= '0;
      high_max <= '0;
    end else begin
      half_valid <= sample_valid;
      half_trigger <= sample_trigger & sample_valid;
      low_min <= minimum(minimum(sample_data[7:0], sample_data[15:8]),
                         minimum(sample_data[23:16], sample_data[31:24]));
      low_max <= maximum(maximum(sample_data[7:0], sample_data[15:8]),
                         maximum(sample_data[23:16], sample_data[31:24]));
      high_min <= minimum(minimum(sample_data[39:32], sample_data[47:40]),
                          minimum(sample_data[55:48], sample_data[63:56]));
      high_max <= maximum(maximum(sample_data[39:32], sample_data[47:40]),
                          maximum(sample_data[55:48], sample_data[63:56]));
    end
  end

  // reduce the two halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_trigger <= 1'b0;
      pair_min <= '0;
      pair_max <= '0;
    end else begin
      pair_valid <= half_valid;
      pair_trigger <= half_trigger;
      pair_min <= minimum(low_min, high_min);
      pair_max <= maximum(low_max, high_max);
    end
  end

endmodule
