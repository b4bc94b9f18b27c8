// ============================================================================
// top_priority_sort.sv : object to slot order by priority
// ============================================================================

module top_priority_sort
  import render_pkg::*;
(
  input  logic                        clk,
  input  logic [OBJECTS-1:0][7:0]     priority_value,
  output logic [OBJECTS-1:0][1:0]     slot_object
);

  // Equal priorities keep object order, so every object has its own rank
  logic [OBJECTS-1:0][1:0] rank;

  always_ff @(posedge clk) begin
    for (int object = 0; object < OBJECTS; object++) begin
      logic [1:0] count;
      count = '0;
      for (int other = 0; other < OBJECTS; other++) begin
        if (other < object && priority_value[other] <= priority_value[object]) begin
          count = count + 1'b1;
        end
        else if (other > object && priority_value[other] < priority_value[object]) begin
          count = count + 1'b1;
        end
      end
      rank[object] <= count;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < OBJECTS; slot++) begin
      slot_object[slot] <= '0;
      for (int object = 0; object < OBJECTS; object++) begin
        if (rank[object] == 2'(slot)) begin
          slot_object[slot] <= 2'(object);
        end
      end
    end
  end

endmodule
