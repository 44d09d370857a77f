// Echo stream source that plays beats from vector files
`timescale 1ns/1ps

module sif_tb_echo_source (
  input  logic         clk,
  input  longint       cycle,
  input  logic         echo_tready,
  output logic [127:0] echo_tdata,
  output logic         echo_tvalid,
  output logic         echo_tlast,
  output logic         echo_tuser
);

  localparam int MAX_BEATS = 16384;

  logic [139:0] file [0:MAX_BEATS];
  logic [139:0] beats [0:MAX_BEATS-1];
  longint offered [0:MAX_BEATS-1];
  longint accepted [0:MAX_BEATS-1];
  int count;
  int sent;
  int errors;
  int hold_beat;
  bit released;
  bit halt;
  bit valid;

  // A halt drops the valid at once, so a core reset never sees a beat offered
  assign echo_tvalid = valid && !halt;

  initial begin
    valid = 1'b0;
    halt = 1'b0;
    echo_tdata = '0;
    echo_tlast = 1'b0;
    echo_tuser = 1'b0;
    count = 0;
    sent = 0;
    errors = 0;
    hold_beat = -1;
    released = 1'b0;
  end

  // Vectors
  task automatic clear();
    count = 0;
    sent = 0;
    hold_beat = -1;
    released = 1'b0;
  endtask

  task automatic append(input string folder);
    int beats_in_file;
    file[0] = '0;
    $readmemh({folder, "/stream.hex"}, file);
    beats_in_file = int'(file[0]);
    if (beats_in_file <= 0 || count + beats_in_file > MAX_BEATS) begin
      errors++;
      $display("echo source: %s/stream.hex holds %0d beats, which do not fit", folder, beats_in_file);
    end
    for (int index = 0; index < beats_in_file && count < MAX_BEATS; index++) begin
      beats[count] = file[index + 1];
      count++;
    end
  endtask

  task automatic load(input string folder);
    clear();
    append(folder);
  endtask

  // Keeps the first beats and sets tlast on the last of them, so that a ping
  // cut inside its samples is aborted
  task automatic cut(input int kept);
    count = kept;
    beats[kept - 1][128] = 1'b1;
  endtask

  // Playback, called at a falling edge of clk
  task automatic play(input int first, input int last);
    for (int index = first; index < last && !halt; index++) begin
      logic [139:0] word;
      word = beats[index];
      if (index == hold_beat) begin
        while (!released && !halt)
          @(negedge clk);
      end
      // The data lines carry junk while echo_tvalid is low
      for (int gap = 0; gap < int'(word[139:132]) && !halt; gap++) begin
        echo_tdata = {$urandom, $urandom, $urandom, $urandom};
        echo_tlast = 1'($urandom);
        echo_tuser = 1'($urandom);
        @(negedge clk);
      end
      if (halt)
        break;
      echo_tdata = word[127:0];
      echo_tlast = word[128];
      echo_tuser = word[129];
      valid = 1'b1;
      offered[index] = cycle;
      @(posedge clk);
      while (!echo_tready && !halt)
        @(posedge clk);
      if (halt)
        break;
      accepted[index] = cycle;
      sent = index + 1;
      @(negedge clk);
      valid = 1'b0;
    end
    valid = 1'b0;
  endtask

  task automatic play_all();
    play(0, count);
  endtask

  // Random levels on every input, for a start state that no reset has shaped
  task automatic scramble(input int cycles);
    for (int step = 0; step < cycles; step++) begin
      echo_tdata = {$urandom, $urandom, $urandom, $urandom};
      echo_tlast = 1'($urandom);
      echo_tuser = 1'($urandom);
      valid = 1'($urandom);
      @(negedge clk);
    end
    valid = 1'b0;
    echo_tlast = 1'b0;
    echo_tuser = 1'b0;
  endtask

endmodule
