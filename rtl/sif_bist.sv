// Memory BIST controller: March C- on all 18 macros in lockstep. It raises
// bist_en two cycles before the first operation and drops it two cycles after
// the last, then waits for the last compares in the lanes and the image store
// before it reports done. Every output comes straight from a register.
module sif_bist (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  output logic       running,
  output logic       done,

  output logic       bist_en,
  output logic       bist_wr,
  output logic       bist_rd,
  output logic [8:0] bist_addr,
  output logic       bist_wdata,
  output logic       bist_expect,
  output logic       bist_clear
);

  // Cycles from bist_en falling to the last fail bit settling, with margin
  // for the lanes' input registers
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  typedef enum logic [2:0] {
    IDLE,
    ENTRY,
    MARCH,
    EXIT,
    SETTLE
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic [8:0] address;
  logic       write_step;
  logic [3:0] wait_count;

  logic       descending;
  logic       next_descending;
  logic       read_now;
  logic       write_now;
  logic       address_done;
  logic       element_done;

  // March C-: M0 w0, M1 up r0 w1, M2 up r1 w0, M3 down r0 w1, M4 down r1 w0,
  // M5 r0
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign read_now = element != 3'd0 && !write_step;
  assign write_now = element != 3'd5 && (element == 3'd0 || write_step);
  assign address_done = element == 3'd0 || element == 3'd5 || write_step;
  assign element_done = address_done && address == (descending ? 9'd0 : 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= '0;
      address <= '0;
      write_step <= 1'b0;
      wait_count <= '0;
      running <= 1'b0;
      done <= 1'b0;
      bist_en <= 1'b0;
      bist_wr <= 1'b0;
      bist_rd <= 1'b0;
      bist_addr <= '0;
      bist_wdata <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_wr <= 1'b0;
      bist_rd <= 1'b0;

      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTRY;
            running <= 1'b1;
            done <= 1'b0;
            bist_en <= 1'b1;
            bist_clear <= 1'b1;
            element <= '0;
            address <= '0;
            write_step <= 1'b0;
          end
        end

        ENTRY: begin
          phase <= MARCH;
        end

        MARCH: begin
          bist_rd <= read_now;
          bist_wr <= write_now;
          bist_addr <= address;
          bist_wdata <= element == 3'd1 || element == 3'd3;
          bist_expect <= element == 3'd2 || element == 3'd4;

          if (element != 3'd0 && element != 3'd5) begin
            write_step <= ~write_step;
          end

          // At a change of direction the next element starts on the address
          // where this one ended.
          if (element_done) begin
            element <= element + 3'd1;
            if (descending == next_descending) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end
            if (element == 3'd5) begin
              phase <= EXIT;
              wait_count <= 4'd2;
            end
          end else if (address_done) begin
            address <= descending ? address - 9'd1 : address + 9'd1;
          end
        end

        EXIT: begin
          if (wait_count == 4'd0) begin
            phase <= SETTLE;
            bist_en <= 1'b0;
            wait_count <= SETTLE_CYCLES;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        default: begin
          if (wait_count == 4'd0) begin
            phase <= IDLE;
            running <= 1'b0;
            done <= 1'b1;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
      endcase
    end
  end

endmodule
