// Types and memory faults shared by the chip testbench, its host model and its SRAM model.
`timescale 1ns/1ps
package callanish_tb_pkg;

  typedef struct {
    logic [127:0] data;             // byte i in bits 8i+7:8i
    int           length;
    longint       last_cycle;
  } frame_t;

  // MEMORY FAULTS
  // The bench's model of the single-port macro holds the stuck_mask bits of its read data at 1 while
  // stuck_memory names it. Memories are numbered as the pass bits of BIST_STATUS.
  localparam int MEMORIES = 13;

  int          stuck_memory = -1;
  logic [31:0] stuck_mask = '0;
  int          fault_models [MEMORIES];   // model instances that found their memory, by number
  int          fault_models_unplaced = 0;

  function automatic string memory_name(input int memory);
    case (memory)
      0:       return "u_capture";
      1:       return "u_bank_a0";
      2:       return "u_bank_a1";
      3:       return "u_bank_a2";
      4:       return "u_bank_a3";
      5:       return "u_bank_b0";
      6:       return "u_bank_b1";
      7:       return "u_bank_b2";
      8:       return "u_bank_b3";
      9:       return "u_input0";
      10:      return "u_input1";
      11:      return "u_twiddle";
      12:      return "u_window";
      default: return "";
    endcase
  endfunction

  function automatic bit name_character(input byte character);
    return (character >= "a" && character <= "z") || (character >= "A" && character <= "Z") ||
           (character >= "0" && character <= "9") || character == "_";
  endfunction

  // The memory whose wrapper holds the instance at this path. RTL paths separate levels with dots and
  // flattened netlists with slashes, so a name counts only between characters that cannot be part of it.
  function automatic int memory_of(input string path);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      string name;
      name = memory_name(memory);
      for (int i = 1; i + name.len() < path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) == name && !name_character(path.getc(i - 1)) &&
            !name_character(path.getc(i + name.len())))
          return memory;
      end
    end
    return -1;
  endfunction

endpackage
