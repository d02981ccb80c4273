// -----------------------------------------------------------------------------
// scan_shifter.sv
// Shifts a pattern through every chain and compares
// -----------------------------------------------------------------------------

module scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // Each chain is first filled with zeros, then a single one (the marker)
  // goes in ahead of a random pattern. The marker's arrival at scan_out gives
  // the chain's length, and the pattern behind it must follow unchanged.
  int max_length;
  int pattern_bits;
  int shifts;

  logic [CHAINS-1:0] sent     [$];
  logic [CHAINS-1:0] observed [$];

  int length        [CHAINS];
  int compared      [CHAINS];
  int first_unknown [CHAINS];
  int first_wrong   [CHAINS];

  int total_length = 0;
  int broken       = 0;

  initial begin
    logic [CHAINS-1:0] bits;

    if (!$value$plusargs("max_length=%d", max_length))
      max_length = 2048;
    if (!$value$plusargs("pattern_bits=%d", pattern_bits))
      pattern_bits = 256;
    shifts = max_length + pattern_bits + 1;

    // Flush
    scan_in = '0;
    repeat (max_length) @(negedge clk);

    // Marker, pattern, then zeros, sampled before each new bit goes in
    for (int shift = 0; shift <= shifts; shift++) begin
      @(negedge clk);
      if (shift > 0)
        observed.push_back(scan_out);
      if (shift == 0)
        bits = '1;
      else if (shift <= pattern_bits)
        for (int chain = 0; chain < CHAINS; chain++)
          bits[chain] = 1'($urandom);
      else
        bits = '0;
      sent.push_back(bits);
      scan_in = bits;
    end

    // The bit sent at shift k leaves a chain of length L at sample k + L - 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]        = 0;
      compared[chain]      = 0;
      first_unknown[chain] = -1;
      first_wrong[chain]   = -1;

      for (int sample = 0; sample < observed.size(); sample++) begin
        if ($isunknown(observed[sample][chain])) begin
          first_unknown[chain] = sample;
          break;
        end
        if (observed[sample][chain] === 1'b1) begin
          length[chain] = sample + 1;
          break;
        end
      end

      if (length[chain] > 0 && length[chain] <= max_length) begin
        for (int shift = 1; shift <= pattern_bits; shift++) begin
          if (observed[shift + length[chain] - 1][chain] !== sent[shift][chain]) begin
            first_wrong[chain] = shift;
            break;
          end
          compared[chain]++;
        end
      end

      if (length[chain] == 0 && first_unknown[chain] >= 0) begin
        $display("SCAN chain %0d BROKEN: scan_out unknown %0d shifts after the flush, no marker",
                 chain, first_unknown[chain]);
        broken++;
      end else if (length[chain] == 0) begin
        $display("SCAN chain %0d BROKEN: no marker within %0d shifts, scan_out held at %b",
                 chain, observed.size(), observed[observed.size() - 1][chain]);
        broken++;
      end else if (length[chain] > max_length) begin
        $display("SCAN chain %0d BROKEN: marker after %0d shifts, beyond the flush of %0d",
                 chain, length[chain], max_length);
        broken++;
      end else if (first_wrong[chain] >= 0) begin
        $display("SCAN chain %0d BROKEN: marker after %0d shifts, pattern bit %0d differs",
                 chain, length[chain], first_wrong[chain]);
        broken++;
      end else begin
        $display("SCAN chain %0d length %0d, %0d pattern bits match", chain, length[chain],
                 compared[chain]);
        total_length += length[chain];
      end
    end

    $display("SCAN chains %0d, broken %0d, registers in intact chains %0d", CHAINS, broken,
             total_length);
    if (broken == 0)
      $display("SCAN SHIFT PASS");
    else begin
      $display("SCAN SHIFT FAIL");
      $error("%0d of %0d chains broken", broken, CHAINS);
    end
    $finish;
  end

endmodule
