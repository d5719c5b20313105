// AHB-Lite bench master

`timescale 1ns/1ps

module adr_ahb_master #(
  parameter int  HOLD_LIMIT = 64,
  parameter real DRIVE_DELAY_NS = 1.0
) (
  input  logic        clk,
  output logic        hsel,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [11:0] haddr,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  logic        ready_seen = 1'b1;
  logic        resp_seen = 1'b0;
  logic [31:0] rdata_seen = '0;

  initial begin
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd0;
    haddr = '0;
    hwdata = '0;
  end

  // Sample the slave in mid-cycle
  always @(negedge clk) begin
    ready_seen <= hreadyout;
    resp_seen <= hresp;
    rdata_seen <= hrdata;
  end

  // Run one transfer from the edge at which it is called. Inputs of the slave
  // change a little after the edge, to keep clear of the race between the
  // bench and the slave's registers. The task returns at the edge that ends
  // the data phase, with error set for a well-formed two-cycle ERROR response
  // and fault describing any protocol breach.
  task automatic transfer(input logic write, input logic sequential, input logic [2:0] size,
                          input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error,
                          output string fault);
    int waits;
    logic may_hold;

    rdata = '0;
    error = 1'b0;
    fault = "";
    waits = 0;
    may_hold = write && address >= 12'h010 && address < 12'h028;

    // Drive the address phase
    #(DRIVE_DELAY_NS);
    hsel = 1'b1;
    htrans = sequential ? SEQ : NONSEQ;
    hwrite = write;
    hsize = size;
    haddr = address;
    @(posedge clk);

    // Drive the data phase
    #(DRIVE_DELAY_NS);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd0;
    haddr = '0;
    hwdata = write ? wdata : '0;

    forever begin
      @(posedge clk);
      if ($isunknown({ready_seen, resp_seen})) begin
        fault = $sformatf("hreadyout=%b hresp=%b unknown in a data phase", ready_seen, resp_seen);
        break;
      end

      // Check the response cycle
      if (ready_seen && !resp_seen) begin
        rdata = rdata_seen;
        if (write && rdata_seen !== '0)
          fault = $sformatf("hrdata %h not zero in a write data phase", rdata_seen);
        break;
      end else if (!ready_seen && !resp_seen) begin
        waits++;
        if (!may_hold) begin
          fault = "wait state on a transfer that must have none";
          break;
        end
        if (waits > HOLD_LIMIT) begin
          fault = $sformatf("write held for more than %0d cycles", HOLD_LIMIT);
          break;
        end
      end else if (ready_seen && resp_seen) begin
        fault = "ERROR response without its first cycle";
        break;
      end else begin
        if (rdata_seen !== '0)
          fault = $sformatf("hrdata %h not zero in an ERROR response", rdata_seen);
        @(posedge clk);
        if (ready_seen !== 1'b1 || resp_seen !== 1'b1)
          fault = $sformatf("second ERROR cycle has hreadyout=%b hresp=%b", ready_seen, resp_seen);
        else if (rdata_seen !== '0)
          fault = $sformatf("hrdata %h not zero in an ERROR response", rdata_seen);
        error = 1'b1;
        break;
      end
    end
  endtask

endmodule
