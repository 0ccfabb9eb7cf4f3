package vre_probe_pkg;

  typedef struct {
    real         time_ns;
    logic [7:0]  addr;
    logic [63:0] data;
  } bank_write_t;

  bank_write_t bank_writes [$];
  bit recording = 0;

endpackage
