module cpr_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  int protocol_errors = 0;
  int allowed_waits = 1;           // OKAY wait states accepted before ERROR
  bit dropped = 0;                 // last transfer was cut off by hresetn

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  // Address phase from this edge on; returns after the data phase ends.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output bit error);
    int wait_cycles;

    dropped = 0;
    error = 0;
    read_data = '0;
    hsel <= 1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
    hburst <= 3'd0;

    // Address phase
    wait_cycles = 0;
    do begin
      @(posedge hclk);
      wait_cycles++;
      if (wait_cycles > 64) begin $display("BENCH FAIL"); $fatal(1, "AHB address phase never accepted"); end
    end while (!(hready && hresetn));
    hsel <= 0;
    htrans <= 2'b00;
    hwdata <= write ? data : 32'h0;

    // Data phase
    wait_cycles = 0;
    forever begin
      @(posedge hclk);
      wait_cycles++;
      if (!hresetn) begin
        dropped = 1;
        break;
      end
      if (hreadyout) begin
        error = hresp;
        read_data = hrdata;
        if (error && wait_cycles == 1) begin
          protocol_errors++;
          $display("FAILED [%0t] ERROR response at 0x%03h without its first cycle", $time, address);
        end
        break;
      end
      if (!hresp && wait_cycles > allowed_waits) begin
        protocol_errors++;
        $display("FAILED [%0t] wait state without ERROR at 0x%03h", $time, address);
      end
      if (wait_cycles > 16) begin $display("BENCH FAIL"); $fatal(1, "AHB data phase never ended"); end
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    transfer(1, address, data, 3'd2, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    transfer(0, address, 32'h0, 3'd2, data, error);
  endtask

endmodule
