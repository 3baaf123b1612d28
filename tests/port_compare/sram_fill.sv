// Random start contents of every SRAM, drawn from the instance's own path.
module sram_fill #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 256
) ();

  int unsigned seed = 1;

  // The seed mixes the path with +sram_seed, so an SRAM keeps its contents
  // when other parts of the design change.
  initial begin
    string path;
    int unsigned hash;
    logic [WIDTH-1:0] word;
    void'($value$plusargs("sram_seed=%d", seed));
    path = $sformatf("%m");
    hash = seed;
    for (int index = 0; index < path.len(); index++) hash = hash * 32'd16777619 ^ path[index];
    void'($urandom(hash));
    for (int address = 0; address < DEPTH; address++) begin
      for (int part = 0; part < WIDTH; part += 32) word[part +: 32] = $urandom();
      SRAM_1P_behavioral_bm_bist.memory[address] = word;
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist sram_fill #(.WIDTH(P_DATA_WIDTH), .DEPTH(2 ** P_ADDR_WIDTH)) u_fill ();
