module imd_reset #(
  parameter int STAGES = 2,
  parameter int COPIES = 8,
  parameter int HOLDS = 1
) (
  input  logic clk,
  input  logic reset_n,
  output logic [COPIES-1:0] reset,
  output logic [HOLDS-1:0] hold
);

  logic [STAGES:0] chain;

  // port register
  always_ff @(posedge clk) begin
    chain[0] <= ~reset_n;
  end

  // pipeline
  for (genvar i = 1; i <= STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      chain[i] <= chain[i-1];
    end
  end

  // one flop for every unit, each the root of that unit's own tree
  always_ff @(posedge clk) begin
    reset <= {COPIES{chain[STAGES]}};
  end

  // the port handshakes are held from the first cycle after the port is sampled low until the units' reset has
  // acted, since a pulse shorter than the pipeline has ended at the port before it reaches them; one flop for every
  // unit with ports
  always_ff @(posedge clk) begin
    hold <= {HOLDS{~reset_n | (|chain)}};
  end

endmodule
