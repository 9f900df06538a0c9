`ifndef MEMORY_ACTIVITY_VH
`define MEMORY_ACTIVITY_VH

// Accesses of every macro instance, by instance name
package memory_activity;

  bit counting = 1'b0;                  // set by the testbench once reset has fallen
  bit idle = 1'b0;                      // set by the testbench while the block must be quiet
  longint unsigned reads [string];
  longint unsigned writes [string];
  longint unsigned idle_accesses [string];
  longint unsigned idle_writes [string];

  function automatic void access(string name, bit write);
    if (write)
      writes[name] = writes.exists(name) ? writes[name] + 1 : 1;
    else
      reads[name] = reads.exists(name) ? reads[name] + 1 : 1;
    if (idle)
      idle_accesses[name] = idle_accesses.exists(name) ? idle_accesses[name] + 1 : 1;
    if (idle && write)
      idle_writes[name] = idle_writes.exists(name) ? idle_writes[name] + 1 : 1;
  endfunction

  function automatic void clear();
    reads.delete();
    writes.delete();
    idle_accesses.delete();
    idle_writes.delete();
  endfunction

endpackage

`endif
