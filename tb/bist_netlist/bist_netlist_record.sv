// What the macro monitors saw of March C- in the netlist BIST run
package bist_netlist_record;

  localparam int MACROS = 18;

  // Clock cycles so far, counted by the testbench at falling edges of clk
  longint cycle = 0;

  // Set once both resets have ended, before which the monitors look at nothing
  bit armed = 1'b0;

  int     registered [MACROS] = '{default: 0};
  string  path [MACROS];
  int     enabled_cycles [MACROS] = '{default: 0};
  longint enabled_first [MACROS] = '{default: -1};
  longint enabled_last [MACROS] = '{default: -1};
  int     operations [MACROS] = '{default: 0};
  longint operation_first [MACROS] = '{default: -1};
  longint operation_last [MACROS] = '{default: -1};
  int     order_errors [MACROS] = '{default: 0};
  string  first_error [MACROS];
  int     mismatches [MACROS] = '{default: 0};
  bit     faulted [MACROS] = '{default: 1'b0};

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len())
      return 1'b0;
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Fail bit of the macro at path: 4L + m in lane L, 16 and 17 for the images
  function automatic int macro_index(input string where);
    string banks [4] = '{"even_bank", "odd_bank", "i_bank", "q_bank"};
    for (int lane = 0; lane < 4; lane++)
      if (contains(where, $sformatf("u_lane%0d.", lane)))
        for (int bank = 0; bank < 4; bank++)
          if (contains(where, banks[bank]))
            return 4 * lane + bank;
    if (contains(where, "u_image_out") && contains(where, "g_image[0]"))
      return 16;
    if (contains(where, "u_image_out") && contains(where, "g_image[1]"))
      return 17;
    return -1;
  endfunction

  // Unit and macro parts of the instance path, as sif_tb_faults takes them
  function automatic string owner_of(input int index);
    return index < 16 ? $sformatf("u_lane%0d.", index / 4) : "u_image_out";
  endfunction

  function automatic string target_of(input int index);
    string banks [4] = '{"even_bank", "odd_bank", "i_bank", "q_bank"};
    return index < 16 ? banks[index % 4] : $sformatf("g_image[%0d]", index - 16);
  endfunction

  // Operation k of March C- at one macro: write or read, address, background
  function automatic void march(input int k, output bit write, output int address, output bit background);
    int element;
    int step;
    if (k < 512) begin
      write = 1'b1;
      address = k;
      background = 1'b0;
    end else if (k < 512 + 4 * 1024) begin
      element = 1 + (k - 512) / 1024;
      step = (k - 512) % 1024;
      write = step % 2 == 1;
      address = element <= 2 ? step / 2 : 511 - step / 2;
      // r0 w1 in M1 and M3, r1 w0 in M2 and M4
      background = (element % 2 == 1) == write;
    end else begin
      write = 1'b0;
      address = k - 4608;
      background = 1'b0;
    end
  endfunction

endpackage
