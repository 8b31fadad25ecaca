// Shifts a random stream into every scan chain and checks its delay at scan_out
`timescale 1ns/1ps

module scan_shift #(
    parameter int CHAINS = 8,
    parameter int CORE_CHAINS = 8,
    parameter int CYCLES = 1024
) (
    input  logic              clock,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

  // Chain lengths come from the stitch's lists (+core_chains=FILE, and
  // +cluster_chains=FILE at the cluster). The cluster's own chains come
  // first, then CORE_CHAINS for each core in turn, with the core's lengths.
  int lengths [CHAINS];

  task automatic read_chains(string file, int first, int count);
    int handle;
    string line;
    int index;
    int length;
    string domain;
    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "scan_shift: cannot read %s", file);
    while ($fgets(line, handle) != 0) begin
      if ($sscanf(line, "chain %d %s %d", index, domain, length) == 3) begin
        if (index >= count) $fatal(1, "scan_shift: %s lists chain %0d of %0d", file, index, count);
        lengths[first + index] = length;
      end
    end
    $fclose(handle);
  endtask

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];
  int unknown [CHAINS];
  int cycle;

  function automatic logic [31:0] step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Whether scan_out repeats scan_in after a given number of shifts.
  // Every stage is an SDFH whose QN feeds the next SI, so the bit is
  // inverted once a flop.
  function automatic bit follows(int chain, int shifts, int last);
    for (int k = shifts; k < last; k++) begin
      if (seen[chain][k] !== (sent[chain][k - shifts + 1] ^ shifts[0])) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int longest;
    int failed;
    int own;
    string core_file;
    string cluster_file;
    longest = 0;
    failed = 0;
    own = CHAINS % CORE_CHAINS;
    for (int chain = 0; chain < CHAINS; chain++) lengths[chain] = -1;
    if (!$value$plusargs("core_chains=%s", core_file)) $fatal(1, "scan_shift: no +core_chains=FILE");
    if (CHAINS > CORE_CHAINS) begin
      if (!$value$plusargs("cluster_chains=%s", cluster_file)) $fatal(1, "scan_shift: no +cluster_chains=FILE");
      read_chains(cluster_file, 0, own);
    end
    for (int first = own; first < CHAINS; first += CORE_CHAINS) read_chains(core_file, first, CORE_CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 0) $fatal(1, "scan_shift: no length for chain %0d", chain);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      unknown[chain] = 0;
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    if (longest + 64 > CYCLES) $fatal(1, "scan_shift: CYCLES %0d is too short for a chain of %0d", CYCLES, longest);

    // shift
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain][1] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
    end
    for (cycle = 1; cycle < longest + 64; cycle++) begin
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if ($isunknown(scan_out[chain])) unknown[chain]++;
        lfsr[chain] = step(lfsr[chain]);
        sent[chain][cycle + 1] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = lengths[chain];
      if (length > 0 && follows(chain, length, cycle)) begin
        $display("chain %0d: %0d flops, scan_out follows scan_in after %0d shifts (%0d unknown before)",
                 chain, length, length, unknown[chain]);
      end else begin
        int found;
        found = -1;
        for (int shifts = 1; shifts < cycle - 32 && found < 0; shifts++) begin
          if (follows(chain, shifts, cycle)) found = shifts;
        end
        failed++;
        if (found > 0)
          $display("FAIL chain %0d: %0d flops listed, scan_out follows scan_in after %0d shifts", chain, length, found);
        else
          $display("FAIL chain %0d: %0d flops listed, scan_out never follows scan_in", chain, length);
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) $fatal(1, "scan shift: %0d chains failed", failed);
    $finish;
  end

endmodule
