// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;
  parameter CHAINS = 4;
  parameter INPUTS = 1;
  parameter OUTPUTS = 1;
  parameter PERIOD_NS = 10;

  reg clk = 1'b0;
  reg scan_enable = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  reg [INPUTS-1:0] functional_in = '0;
  wire [OUTPUTS-1:0] functional_out;

  scan_dut dut (
    .clk(clk),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .functional_in(functional_in),
    .functional_out(functional_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Apply one stimulus line a cycle, record the chain outputs just before the rising edge
  // Every functional input takes a new random value each cycle, which the
  // scan muxes must keep out of the chains.
  string stimulus_path;
  string dump_path;
  integer stimulus;
  integer dump;
  integer cycle;
  integer code;
  integer bit_index;
  reg [CHAINS-1:0] pattern;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("dump=%s", dump_path)) begin
      $display("scan_shift_tb: give +stimulus=FILE and +dump=FILE");
      $fatal(1);
    end
    stimulus = $fopen(stimulus_path, "r");
    dump = $fopen(dump_path, "w");
    if (stimulus == 0 || dump == 0) begin
      $display("scan_shift_tb: cannot open %s or %s", stimulus_path, dump_path);
      $fatal(1);
    end
    $display("scan_shift_tb: %0d chains, %0d functional inputs held random, scan_enable 1", CHAINS, INPUTS);

    cycle = 0;
    code = $fscanf(stimulus, "%b\n", pattern);
    while (code == 1) begin
      scan_in = pattern;
      for (bit_index = 0; bit_index < INPUTS; bit_index = bit_index + 1)
        functional_in[bit_index] = $urandom % 2;
      #(PERIOD_NS * 0.4);
      $fwrite(dump, "%b %b\n", scan_in, scan_out);
      #(PERIOD_NS * 0.6);
      cycle = cycle + 1;
      if (cycle % 1000 == 0)
        $display("scan_shift_tb: %0d cycles shifted", cycle);
      code = $fscanf(stimulus, "%b\n", pattern);
    end
    $fwrite(dump, "cycle count %0d\n", cycle);
    $fclose(dump);
    $display("scan_shift_tb: done after %0d cycles", cycle);
    $finish;
  end
endmodule
