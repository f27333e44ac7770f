// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_shift_chains.svh"

  localparam int PATTERN = LONGEST + MARGIN;
  localparam int CYCLES = 2 * LONGEST + MARGIN;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_shift_design.svh"

  bit pattern [CHAINS][PATTERN];
  bit observed [CHAINS][CYCLES];
  int unsigned state [CHAINS];
  int seed = 1;
  string streams = "streams.txt";

  // Draw each chain's pattern from its own xorshift generator
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  initial begin
    int file;
    int errors;
    int first_error;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("streams=%s", streams));
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h85ebca6b);
      if (state[chain] == 0) state[chain] = 1;
      for (int index = 0; index < LENGTH[chain] + MARGIN; index++)
        pattern[chain][index] = next_bit(chain);
    end

    // Present a bit, sample the outputs before the rising edge, then clock
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < LENGTH[chain] + MARGIN ? pattern[chain][cycle] : 1'b0;
      #10;
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
      #10 clock = 1'b1;
      #20 clock = 1'b0;
      if (cycle % 1000 == 999) $display("Shifted %0d of %0d cycles", cycle + 1, CYCLES);
    end

    // Compare each bit with the one that left the chain's input LENGTH cycles earlier
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      first_error = -1;
      for (int index = 0; index < LENGTH[chain] + MARGIN; index++)
        if (observed[chain][index + LENGTH[chain]] != (pattern[chain][index] ^ INVERT[chain])) begin
          if (first_error < 0) first_error = index;
          errors++;
        end
      if (LENGTH[chain] == 0)
        $display("CHAIN %0d FAIL not traced, not simulated", chain);
      else if (errors == 0)
        $display("CHAIN %0d PASS %0d bits out unchanged after %0d cycles", chain, LENGTH[chain] + MARGIN, LENGTH[chain]);
      else
        $display("CHAIN %0d FAIL %0d of %0d bits differ after %0d cycles, first at bit %0d",
                 chain, errors, LENGTH[chain] + MARGIN, LENGTH[chain], first_error);
    end

    // Write the streams for the delay search
    file = $fopen(streams, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(file, "%0d in ", chain);
      for (int index = 0; index < LENGTH[chain] + MARGIN; index++) $fwrite(file, "%0d", pattern[chain][index]);
      $fwrite(file, "\n%0d out ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++) $fwrite(file, "%0d", observed[chain][cycle]);
      $fwrite(file, "\n");
    end
    $fclose(file);
    $finish;
  end
endmodule
