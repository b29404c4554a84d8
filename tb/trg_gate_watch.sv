// ============================================================================
// trg_gate_watch.sv: clock-gate enable taps bound to the kit cells
// ============================================================================

`timescale 1ns/1ps

package trg_gate_pkg;

  localparam int GATES = 9;

  // Gate numbers follow the instance names u_gate_<name> of trg_top
  localparam int RECOGNIZER = 0;
  localparam int TABLE      = 1;
  localparam int GLOBAL     = 2;
  localparam int RANGE      = 3;
  localparam int EDGE       = 4;
  localparam int ENGINE     = 5;

  logic  enable      [GATES];
  logic  test_enable [GATES];
  int    taps        [GATES] = '{default: 0};
  string strays      [$];

  function automatic string gate_name(int gate);
    case (gate)
      RECOGNIZER: return "recognizer";
      TABLE:      return "table";
      GLOBAL:     return "global";
      RANGE:      return "range";
      EDGE:       return "edge";
      default:    return $sformatf("engine%0d", gate - ENGINE);
    endcase
  endfunction

  // The cell's instance path holds u_gate_<name> whether the design is
  // hierarchical, flattened by Yosys or a netlist with escaped names.
  function automatic int enrol(string path);
    string name;
    int    from;
    from = -1;
    for (int i = 0; i + 7 <= path.len(); i++)
      if (from < 0 && path.substr(i, i + 6) == "u_gate_")
        from = i + 7;
    name = "";
    if (from >= 0)
      for (int i = from; i < path.len() && path[i] != "." && path[i] != " " && path[i] != "\\"; i++)
        name = {name, string'(path[i])};
    for (int gate = 0; gate < GATES; gate++)
      if (name == gate_name(gate)) begin
        taps[gate]++;
        return gate;
      end
    strays.push_back(path);
    return -1;
  endfunction

endpackage

module trg_gate_watch (
    input wire GATE,
    input wire SCE
);

  int gate = -1;

  initial
    gate = trg_gate_pkg::enrol($sformatf("%m"));

  always @(GATE or SCE or gate)
    if (gate >= 0) begin
      trg_gate_pkg::enable[gate]      = GATE;
      trg_gate_pkg::test_enable[gate] = SCE;
    end

endmodule
