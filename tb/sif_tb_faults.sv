// Memory faults that the bench plants in the SRAM models
package sif_tb_faults;

  localparam int SLOTS = 4;

  // Kinds
  localparam int NONE = 0;
  localparam int STUCK = 1;
  localparam int COUPLING = 2;
  localparam int DECODER = 3;

  // A fault acts in every macro whose instance path contains both its owner
  // and its macro name. The two are apart because a netlist flattens the
  // levels between them.
  // STUCK: bit of word victim reads as value.
  // COUPLING: a write that takes bit of word aggressor from 1 to 0 sets the
  // same bit of word victim.
  // DECODER: a read of word victim right after an access to word aggressor on
  // the same port returns word aggressor.
  int    kind [SLOTS] = '{default: 0};
  string owner [SLOTS] = '{default: ""};
  string target [SLOTS] = '{default: ""};
  int    victim [SLOTS] = '{default: 0};
  int    aggressor [SLOTS] = '{default: 0};
  int    bit_index [SLOTS] = '{default: 0};
  bit    value [SLOTS] = '{default: 1'b0};

  // Counts changes, so that a model looks its faults up again only then
  int    generation = 0;

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len())
      return 1'b0;
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The slot of a fault of this kind in the macro at path, or -1
  function automatic int find(input string path, input int fault_kind);
    for (int slot = 0; slot < SLOTS; slot++)
      if (kind[slot] == fault_kind && contains(path, owner[slot]) && contains(path, target[slot]))
        return slot;
    return -1;
  endfunction

  function automatic void clear();
    for (int slot = 0; slot < SLOTS; slot++)
      kind[slot] = NONE;
    generation++;
  endfunction

  function automatic void plant(input int slot, input int fault_kind, input string unit,
                                input string macro,
                                input int word, input int other, input int position,
                                input bit level);
    kind[slot] = fault_kind;
    owner[slot] = unit;
    target[slot] = macro;
    victim[slot] = word;
    aggressor[slot] = other;
    bit_index[slot] = position;
    value[slot] = level;
    generation++;
  endfunction

endpackage
