// March C- as one macro sees it at its BIST pins, bound into the SRAM models
module bist_netlist_monitor #(
  parameter int WIDTH = 32,
  parameter bit TWO_PORT = 1'b1
) (
  input             A_BIST_CLK,
  input             A_BIST_EN,
  input             A_BIST_MEN,
  input             A_BIST_WEN,
  input             A_BIST_REN,
  input [8:0]       A_BIST_ADDR,
  input [WIDTH-1:0] A_BIST_DIN,
  input [WIDTH-1:0] A_BIST_BM,
  input [WIDTH-1:0] A_DOUT,
  input             B_BIST_EN,
  input             B_BIST_MEN,
  input             B_BIST_WEN,
  input             B_BIST_REN,
  input [8:0]       B_BIST_ADDR,
  input [WIDTH-1:0] B_DOUT
);

  import bist_netlist_record::*;

  string where;
  int index;

  initial begin
    where = $sformatf("%m");
    index = macro_index(where);
    if (index >= 0) begin
      registered[index]++;
      path[index] = where;
    end
  end

  task automatic error(input string text);
    if (order_errors[index] == 0)
      first_error[index] = $sformatf("%s (cycle %0d)", text, cycle);
    order_errors[index]++;
  endtask

  bit read_pending = 1'b0;
  bit read_background;

  // Port B is sampled on port A's BIST clock, which the netlists share
  always @(posedge A_BIST_CLK) begin
    bit a_active;
    bit b_active;
    bit write;
    bit background;
    bit expected;
    int address;
    int step;

    if (index >= 0 && armed) begin
      // Read data of the previous edge
      if (read_pending && (TWO_PORT ? B_DOUT : A_DOUT) !== {WIDTH{read_background}})
        mismatches[index]++;
      read_pending = 1'b0;

      if (A_BIST_EN === 1'b1) begin
        if (enabled_first[index] < 0)
          enabled_first[index] = cycle;
        else if (cycle != enabled_last[index] + 1)
          error("BIST_EN high again after it fell");
        enabled_last[index] = cycle;
        enabled_cycles[index]++;
        if (TWO_PORT && B_BIST_EN !== 1'b1)
          error("B_BIST_EN differs from A_BIST_EN");

        a_active = A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1);
        b_active = TWO_PORT && B_BIST_MEN === 1'b1 && (B_BIST_WEN === 1'b1 || B_BIST_REN === 1'b1);
        if (a_active || b_active) begin
          step = operations[index];
          if (step >= 5120) begin
            error("more than 5,120 operations");
          end else begin
            march(step, write, address, background);
            if (write)
              expected = a_active && !b_active && A_BIST_WEN === 1'b1
                         && A_BIST_ADDR === 9'(address)
                         && A_BIST_DIN === {WIDTH{background}} && A_BIST_BM === {WIDTH{1'b1}};
            else if (TWO_PORT)
              expected = b_active && !a_active && B_BIST_WEN === 1'b0 && B_BIST_ADDR === 9'(address);
            else
              expected = a_active && A_BIST_WEN === 1'b0 && A_BIST_ADDR === 9'(address);
            if (!expected)
              error($sformatf("operation %0d is not %s%0d at word %03h", step, write ? "w" : "r",
                              background, address));
            if (step > 0 && cycle != operation_last[index] + 1)
              error($sformatf("operation %0d is not in the cycle after the one before", step));
            if (!write) begin
              read_pending = 1'b1;
              read_background = background;
            end
          end
          if (step == 0) begin
            operation_first[index] = cycle;
            faulted[index] = sif_tb_faults::find(where, sif_tb_faults::STUCK) >= 0;
          end
          operation_last[index] = cycle;
          operations[index]++;
        end
      end
    end
  end

endmodule
