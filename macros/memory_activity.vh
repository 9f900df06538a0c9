`ifndef MEMORY_ACTIVITY_VH
`define MEMORY_ACTIVITY_VH

// Accesses of every macro instance, by the number it took at start
package memory_activity;

  localparam int SLOTS = 32;            // macro instances, 12 in the block

  bit counting = 1'b0;                  // set by the testbench once reset has fallen
  bit idle = 1'b0;                      // set by the testbench while the block must be quiet
  int instances = 0;
  string names [SLOTS];
  longint unsigned reads [SLOTS];
  longint unsigned writes [SLOTS];
  longint unsigned idle_accesses [SLOTS];
  longint unsigned idle_writes [SLOTS];

  // Each instance takes its number once, so that an access costs no name lookup
  function automatic int enrol(string name);
    if (instances >= SLOTS) begin
      $display("FAULT activity: more than %0d memory instances, %s is not counted", SLOTS, name);
      return SLOTS;
    end
    names[instances] = name;
    reads[instances] = 0;
    writes[instances] = 0;
    idle_accesses[instances] = 0;
    idle_writes[instances] = 0;
    instances++;
    return instances - 1;
  endfunction

  function automatic void access(int slot, bit write);
    if (slot >= SLOTS)
      return;
    if (write)
      writes[slot]++;
    else
      reads[slot]++;
    if (idle)
      idle_accesses[slot]++;
    if (idle && write)
      idle_writes[slot]++;
  endfunction

  function automatic void clear();
    for (int slot = 0; slot < SLOTS; slot++) begin
      reads[slot] = 0;
      writes[slot] = 0;
      idle_accesses[slot] = 0;
      idle_writes[slot] = 0;
    end
  endfunction

endpackage

`endif
