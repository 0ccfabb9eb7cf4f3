package vre_probe_pkg;

  typedef struct {
    real         time_ns;
    logic [7:0]  addr;
    logic [63:0] data;
  } bank_write_t;

  // Recording stays on, because the bench checks every directory write of every run.
  bank_write_t bank_writes [$];
  bit recording = 1;

endpackage
