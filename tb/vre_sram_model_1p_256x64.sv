module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [256];
  logic [63:0] read_data;

  // BIST SELECT
  wire         clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire         enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire         write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire         read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]   addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0]  data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0]  mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Only the directory banks are recorded, and the staging memories of the partitions are not.
  // A bank is known by the directory's instance name in its path. The partitions' names are
  // not matched, since the gate-level bench sees the flattened netlist's names (u_u_ch0 for
  // u_ch0), under which a match on ".u_ch" recorded every staging write as a bank write.
  string path;
  bit directory_bank;

  initial begin
    path = $sformatf("%m");
    directory_bank = 0;
    for (int index = 0; index + 10 < path.len(); index++)
      if (path.substr(index, index + 10) == "u_directory")
        directory_bank = 1;
  end

  // ACCESS
  always @(posedge clock) begin
    logic [63:0] merged;
    if (enable && write) begin
      merged = (memory[addr] & ~mask) | (data & mask);
      memory[addr] <= merged;
      if (read)
        read_data <= merged;
      if (directory_bank && vre_probe_pkg::recording)
        vre_probe_pkg::bank_writes.push_back('{$realtime, addr, merged});
    end else if (enable && read)
      read_data <= memory[addr];
  end

  assign A_DOUT = read_data;

endmodule
