// SRAM coverage monitor

package sram_monitor_files;
  int handle = 0;
  int open_count = 0;
  string path = "";
endpackage

module sram_monitor #(
  parameter int    WIDTH = 32,
  parameter int    ADDRESS_BITS = 9,
  parameter int    PORTS = 2,
  parameter string KIND = "2P512x32"
) (
  input logic                    clk,

  input logic                    a_enable,
  input logic                    a_write,
  input logic                    a_read,
  input logic [ADDRESS_BITS-1:0] a_address,
  input logic [WIDTH-1:0]        a_data_in,
  input logic [WIDTH-1:0]        a_mask,
  input logic [WIDTH-1:0]        a_data_out,
  input logic                    a_bist_enable,

  input logic                    b_enable,
  input logic                    b_write,
  input logic                    b_read,
  input logic [ADDRESS_BITS-1:0] b_address,
  input logic [WIDTH-1:0]        b_data_in,
  input logic [WIDTH-1:0]        b_mask,
  input logic [WIDTH-1:0]        b_data_out,
  input logic                    b_bist_enable
);

  import sram_monitor_files::*;

  localparam int DEPTH = 1 << ADDRESS_BITS;

  // what the array holds, as written in this run
  logic [WIDTH-1:0] known [DEPTH];
  logic [WIDTH-1:0] value [DEPTH];

  // read back after a write of 0 or of 1
  logic [WIDTH-1:0] march_zero [DEPTH];
  logic [WIDTH-1:0] march_one [DEPTH];

  // per port
  logic [DEPTH-1:0] written_addresses [2];
  logic [DEPTH-1:0] read_addresses [2];
  logic [WIDTH-1:0] written_zero [2];
  logic [WIDTH-1:0] written_one [2];
  logic [WIDTH-1:0] read_zero [2];
  logic [WIDTH-1:0] read_one [2];
  logic [WIDTH-1:0] mask_active [2];
  logic [WIDTH-1:0] mask_inactive [2];
  longint           writes [2];
  longint           reads [2];
  longint           mismatches [2];
  longint           bist_cycles [2];
  longint           collisions;

  // reads waiting for DOUT
  logic                    read_pending [2];
  logic [ADDRESS_BITS-1:0] read_address [2];
  logic [WIDTH-1:0]        read_known [2];
  logic [WIDTH-1:0]        read_value [2];

  initial begin
    for (int address = 0; address < DEPTH; address++) begin
      known[address] = '0;
      value[address] = '0;
      march_zero[address] = '0;
      march_one[address] = '0;
    end
    for (int port = 0; port < 2; port++) begin
      written_addresses[port] = '0;
      read_addresses[port] = '0;
      written_zero[port] = '0;
      written_one[port] = '0;
      read_zero[port] = '0;
      read_one[port] = '0;
      mask_active[port] = '0;
      mask_inactive[port] = '0;
      writes[port] = 0;
      reads[port] = 0;
      mismatches[port] = 0;
      bist_cycles[port] = 0;
      read_pending[port] = 1'b0;
    end
    collisions = 0;
  end

  // Open one summary for all monitors of the run. Stop a run that lacks the
  // plusargs, so that it cannot pass without a summary.
  initial begin
    string folder;
    string test;

    if (open_count == 0) begin
      if (!$value$plusargs("memory_dir=%s", folder) || !$value$plusargs("test=%s", test))
        $fatal(1, "the memory monitor needs +memory_dir=DIR and +test=NAME");
      path = {folder, "/", test, ".txt"};
      handle = $fopen(path, "w");
      if (handle == 0)
        $fatal(1, "cannot write the memory summary %s", path);
      $fwrite(handle, "run %s\n", test);
      $display("memory summary into %s", path);
    end
    open_count++;
  end

  // Take the accesses of one edge. Reads note the expected word first, so that
  // a write to the same address on the other port does not hide it.
  always @(posedge clk) begin
    logic             enable [2];
    logic             write [2];
    logic             read [2];
    logic [ADDRESS_BITS-1:0] address [2];
    logic [WIDTH-1:0] data_in [2];
    logic [WIDTH-1:0] mask [2];

    enable = '{a_enable, b_enable};
    write = '{a_write, b_write};
    read = '{a_read, b_read};
    address = '{a_address, b_address};
    data_in = '{a_data_in, b_data_in};
    mask = '{a_mask, b_mask};

    if (a_bist_enable)
      bist_cycles[0]++;
    if (b_bist_enable)
      bist_cycles[1]++;

    // note the reads
    for (int port = 0; port < 2; port++) begin
      read_pending[port] = enable[port] && read[port] && !write[port];
      if (read_pending[port]) begin
        reads[port]++;
        read_addresses[port][address[port]] = 1'b1;
        read_address[port] = address[port];
        read_known[port] = known[address[port]];
        read_value[port] = value[address[port]];
      end
    end

    // count two ports on one address
    if (enable[0] && enable[1] && (write[0] || write[1]) && address[0] == address[1])
      collisions++;

    // apply the writes
    for (int port = 0; port < 2; port++) begin
      if (enable[port] && write[port]) begin
        writes[port]++;
        written_addresses[port][address[port]] = 1'b1;
        written_zero[port] |= mask[port] & ~data_in[port];
        written_one[port] |= mask[port] & data_in[port];
        mask_active[port] |= mask[port];
        mask_inactive[port] |= ~mask[port];
        known[address[port]] |= mask[port];
        value[address[port]] = (value[address[port]] & ~mask[port]) | (data_in[port] & mask[port]);
      end
    end
  end

  // Sample DOUT half a cycle after the read edge, where it holds the value that
  // the read register beside the macro takes at the next edge.
  always @(negedge clk) begin
    logic [WIDTH-1:0] data_out [2];
    logic [WIDTH-1:0] expected;
    logic [WIDTH-1:0] stored;

    data_out = '{a_data_out, b_data_out};

    for (int port = 0; port < 2; port++) begin
      if (read_pending[port]) begin
        expected = read_known[port];
        stored = read_value[port];
        read_zero[port] |= expected & ~data_out[port];
        read_one[port] |= expected & data_out[port];
        march_zero[read_address[port]] |= expected & ~stored & ~data_out[port];
        march_one[read_address[port]] |= expected & stored & data_out[port];
        if ((expected & (stored ^ data_out[port])) != '0)
          mismatches[port]++;
        read_pending[port] = 1'b0;
      end
    end
  end

  // Write the summary. Nothing goes to the log here, because the runner
  // reads the log's last line for the verdict.
  final begin
    string name;

    name = $sformatf("%m");
    if (handle != 0) begin
      $fwrite(handle, "macro %s\n", name);
      $fwrite(handle, "kind %s\n", KIND);
      $fwrite(handle, "width %0d\n", WIDTH);
      $fwrite(handle, "depth %0d\n", DEPTH);
      $fwrite(handle, "collisions %0d\n", collisions);
      for (int port = 0; port < PORTS; port++) begin
        $fwrite(handle, "port %s\n", port == 0 ? "A" : "B");
        $fwrite(handle, "writes %0d\n", writes[port]);
        $fwrite(handle, "reads %0d\n", reads[port]);
        $fwrite(handle, "mismatches %0d\n", mismatches[port]);
        $fwrite(handle, "bist_cycles %0d\n", bist_cycles[port]);
        $fwrite(handle, "written_addresses %h\n", written_addresses[port]);
        $fwrite(handle, "read_addresses %h\n", read_addresses[port]);
        $fwrite(handle, "written_zero %h\n", written_zero[port]);
        $fwrite(handle, "written_one %h\n", written_one[port]);
        $fwrite(handle, "read_zero %h\n", read_zero[port]);
        $fwrite(handle, "read_one %h\n", read_one[port]);
        $fwrite(handle, "mask_active %h\n", mask_active[port]);
        $fwrite(handle, "mask_inactive %h\n", mask_inactive[port]);
      end

      // one word per address, address 0 first
      $fwrite(handle, "march_zero ");
      for (int address = 0; address < DEPTH; address++)
        $fwrite(handle, "%h", march_zero[address]);
      $fwrite(handle, "\nmarch_one ");
      for (int address = 0; address < DEPTH; address++)
        $fwrite(handle, "%h", march_one[address]);
      $fwrite(handle, "\nend\n");

      open_count--;
      if (open_count == 0) begin
        $fwrite(handle, "done\n");
        $fclose(handle);
        handle = 0;
      end
    end
  end

endmodule

// pyramid macros, one port
bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_monitor #(
  .WIDTH (64),
  .PORTS (1),
  .KIND  ("1P512x64")
) u_sram_monitor (
  .clk           (A_CLK),
  .a_enable      (A_MEN),
  .a_write       (A_WEN),
  .a_read        (A_REN),
  .a_address     (A_ADDR),
  .a_data_in     (A_DIN),
  .a_mask        (A_BM),
  .a_data_out    (A_DOUT),
  .a_bist_enable (A_BIST_EN),
  .b_enable      (1'b0),
  .b_write       (1'b0),
  .b_read        (1'b0),
  .b_address     (9'd0),
  .b_data_in     (64'd0),
  .b_mask        (64'd0),
  .b_data_out    (64'd0),
  .b_bist_enable (1'b0)
);

// Raster macros. Both ports are sampled on A_CLK, since every wrapper drives
// A_CLK and B_CLK from one clock.
bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_monitor #(
  .WIDTH (32),
  .PORTS (2),
  .KIND  ("2P512x32")
) u_sram_monitor (
  .clk           (A_CLK),
  .a_enable      (A_MEN),
  .a_write       (A_WEN),
  .a_read        (A_REN),
  .a_address     (A_ADDR),
  .a_data_in     (A_DIN),
  .a_mask        (A_BM),
  .a_data_out    (A_DOUT),
  .a_bist_enable (A_BIST_EN),
  .b_enable      (B_MEN),
  .b_write       (B_WEN),
  .b_read        (B_REN),
  .b_address     (B_ADDR),
  .b_data_in     (B_DIN),
  .b_mask        (B_BM),
  .b_data_out    (B_DOUT),
  .b_bist_enable (B_BIST_EN)
);
