// Receive bank cell bins

module rxbuf_bins
  import halo_pkg::*;
#(
  parameter int FACE = 0
) (
  input  logic               clk,
  input  logic               rst,

  // bank events of the receive buffer
  input  logic [1:0]         bank_open,
  input  logic [1:0]         bank_free,
  input  logic [1:0]         bank_closed,
  input  logic [10:0]        bank_fill [2],

  // atoms as they are stored
  input  logic               write_enable,
  input  logic               write_bank,
  input  logic [9:0]         write_index,
  input  logic [71:0]        write_position,

  // bin reads
  input  logic               bin_request,
  input  logic               bin_walk,
  input  logic               bin_bank,
  input  logic [9:0]         bin_address,
  output logic               bin_valid,
  output logic [9:0]         bin_pointer,
  output logic [10:0]        bin_count,
  output logic [1:0]         bin_complete
);

  // Cells of L/8. The face axis covers the half box outside the face, an
  // earlier axis spans [-L/2, 3L/2) and a later axis the box itself.
  localparam int AXIS       = FACE / 2;
  localparam int POSITIVE   = FACE % 2;
  localparam int X_BITS     = AXIS == 0 ? 2 : 4;
  localparam int Y_BITS     = AXIS == 1 ? 2 : AXIS > 1 ? 4 : 3;
  localparam int Z_BITS     = AXIS == 2 ? 2 : 3;
  localparam int CELL_W     = X_BITS + Y_BITS + Z_BITS;
  localparam int CELLS      = 1 << CELL_W;
  localparam int ENTRY_W    = 10 + 11;

  function automatic logic [3:0] axis_cell(input logic [COORD_W-1:0] position, input int axis);
    logic signed [5:0] eighth;
    logic signed [5:0] number;
    logic signed [5:0] last;
    eighth = $signed({position[COORD_W-1], position[COORD_W-1:BOX_LOG2-3]});
    if (axis == AXIS) begin
      number = POSITIVE != 0 ? eighth - 6'sd8 : eighth + 6'sd4;
      last = 6'sd3;
    end else if (axis < AXIS) begin
      number = eighth + 6'sd4;
      last = 6'sd15;
    end else begin
      number = eighth;
      last = 6'sd7;
    end
    // Clamp a stray record into the edge cell
    if (number < 6'sd0)
      return '0;
    else if (number > last)
      return last[3:0];
    else
      return number[3:0];
  endfunction

  function automatic logic [CELL_W-1:0] record_cell(input logic [COORD_W-1:0] x,
                                                     input logic [COORD_W-1:0] y,
                                                     input logic [COORD_W-1:0] z);
    logic [X_BITS-1:0] x_cell;
    logic [Y_BITS-1:0] y_cell;
    logic [Z_BITS-1:0] z_cell;
    x_cell = X_BITS'(axis_cell(x, 0));
    y_cell = Y_BITS'(axis_cell(y, 1));
    z_cell = Z_BITS'(axis_cell(z, 2));
    return {x_cell, y_cell, z_cell};
  endfunction

  // Memories: the cell of every stored atom, the next record in its bin,
  // and per cell the newest record and the count. Synthesis adds no
  // collision logic on them. The engine reads an atom's cell at the earliest
  // two cycles after its write (pending flag, pick and address registers),
  // it reads a cell's entry four cycles after the registered write of the
  // previous insertion, and a lookup or walk that meets a write concerns a
  // bank whose bins are not complete.
  (* no_rw_check *) logic [CELL_W-1:0]  cell_memory  [2048];
  (* no_rw_check *) logic [9:0]         next_memory  [2048];
  (* no_rw_check *) logic [ENTRY_W-1:0] table_memory [2 * CELLS];

  always_ff @(posedge clk)
    if (write_enable)
      cell_memory[{write_bank, write_index}] <= record_cell(write_position[71:48],
                                                            write_position[47:24],
                                                            write_position[23:0]);

  // Take the bank events a cycle late, off the link decode paths. A free
  // comes at least a cycle before the bank opens again, and the late free
  // stops any insertion into the bank before the late open clears it.
  logic [1:0]         opened;
  logic [1:0]         freed;

  always_ff @(posedge clk) begin
    opened <= rst ? '0 : bank_open;
    freed  <= rst ? '0 : bank_free;
  end

  // Bank progress
  typedef enum logic [1:0] {
    BANK_IDLE,
    BANK_CLEAR,
    BANK_INSERT,
    BANK_KEPT
  } bank_phase_t;

  bank_phase_t        phase        [2];
  logic [CELL_W-1:0]  clear_index  [2];
  logic [10:0]        insert_index [2];
  logic [1:0]         work;
  logic [1:0]         pending;
  logic [1:0]         inserted;

  always_comb
    for (int b = 0; b < 2; b++)
      work[b] = phase[b] == BANK_CLEAR || (phase[b] == BANK_INSERT && pending[b]);

  // Atoms wait to be inserted
  // Compare the fill with the index and with the index plus one from
  // registers only, and select by the registered insertion, so no adder or
  // compare sits behind the engine's write decision. The result equals the
  // compare with the index after the last edge. The fill only grows, so a stale fill
  // delays an insertion by a cycle and never starts one early.
  logic [1:0] waiting_now;
  logic [1:0] waiting_after;
  logic [1:0] inserted_last;
  logic [1:0] closed_before;

  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++) begin
      waiting_now[b]   <= insert_index[b] != bank_fill[b];
      waiting_after[b] <= insert_index[b] + 11'd1 != bank_fill[b];
      inserted_last[b] <= inserted[b];
      closed_before[b] <= bank_closed[b];
    end

  always_comb
    for (int b = 0; b < 2; b++)
      pending[b] = inserted_last[b] ? waiting_after[b] : waiting_now[b];

  // A timeout can close a bank in the cycle of its last atom, so the close
  // counts a cycle late, once the pending flag has seen that atom. Bins
  // complete at the free are kept until the bank opens again.
  logic [1:0] complete_now;

  always_comb
    for (int b = 0; b < 2; b++) begin
      complete_now[b] = phase[b] == BANK_INSERT && bank_closed[b] && closed_before[b] && !pending[b];
      bin_complete[b] = complete_now[b] || phase[b] == BANK_KEPT;
    end

  // Insert engine
  // One insertion at a time: read the atom's cell, read the cell's entry,
  // then write the entry and the atom's link. Both reads are held in fabric
  // registers before use, because the block RAM outputs are slow. The
  // banks take turns, and a free of the bank being served abandons the
  // insertion.
  typedef enum logic [2:0] {
    ENGINE_PICK,
    ENGINE_CELL,
    ENGINE_HOLD_CELL,
    ENGINE_ENTRY,
    ENGINE_WAIT,
    ENGINE_HOLD_ENTRY,
    ENGINE_WRITE
  } engine_t;

  engine_t            engine;
  logic               engine_bank;
  logic               last_bank;
  logic               pick;
  logic [CELL_W-1:0]  cell_word;
  logic [CELL_W-1:0]  cell_held;
  logic [10:0]        cell_address;
  logic [ENTRY_W-1:0] table_word;
  logic [ENTRY_W-1:0] entry;
  logic [CELL_W:0]    table_address;
  logic               lookup;
  logic               table_write;
  logic [CELL_W:0]    table_write_address;
  logic [ENTRY_W-1:0] table_write_data;
  logic               next_write;
  logic [9:0]         head, entry_head;
  logic [10:0]        count, entry_count;

  assign pick   = work[1] && (!work[0] || !last_bank);
  assign lookup = bin_request && !bin_walk;
  assign {head, count} = table_word;
  assign {entry_head, entry_count} = entry;

  always_comb
    for (int b = 0; b < 2; b++)
      inserted[b] = engine == ENGINE_WRITE && table_write && engine_bank == b[0];

  always_comb begin
    table_write         = 1'b0;
    table_write_address = {engine_bank, cell_held};
    table_write_data    = {insert_index[engine_bank][9:0], entry_count + 11'd1};
    next_write          = 1'b0;
    if (engine == ENGINE_PICK && |work && phase[pick] == BANK_CLEAR) begin
      table_write         = 1'b1;
      table_write_address = {pick, clear_index[pick]};
      table_write_data    = '0;
    end else if (engine == ENGINE_WRITE && phase[engine_bank] == BANK_INSERT
                 && !freed[engine_bank] && !opened[engine_bank]) begin
      table_write = 1'b1;
      next_write  = 1'b1;
    end
  end

  // Write the table and the links a cycle after the decision, from
  // registers, so that the pick stays off the block RAM pins. A lookup
  // made as soon as the bins show complete reads the table a cycle after
  // the last write lands, and a bank that reopens clears every cell after
  // the last write into it.
  logic               table_store;
  logic [CELL_W:0]    table_store_address;
  logic [ENTRY_W-1:0] table_store_data;
  logic               next_store;
  logic [10:0]        next_store_address;
  logic [9:0]         next_store_data;

  always_ff @(posedge clk) begin
    table_store         <= table_write;
    table_store_address <= table_write_address;
    table_store_data    <= table_write_data;
    next_store          <= next_write;
    next_store_address  <= {engine_bank, insert_index[engine_bank][9:0]};
    next_store_data     <= entry_head;
    if (table_store)
      table_memory[table_store_address] <= table_store_data;
    if (next_store)
      next_memory[next_store_address] <= next_store_data;
  end

  // Read the memories, the cell table for the engine or a lookup
  always_ff @(posedge clk) begin
    cell_word  <= cell_memory[cell_address];
    table_word <= table_memory[table_address];
    if (lookup)
      table_address <= {bin_bank, bin_address[CELL_W-1:0]};
    else
      table_address <= {engine_bank, cell_held};
  end

  always_ff @(posedge clk)
    if (rst) begin
      engine    <= ENGINE_PICK;
      last_bank <= 1'b0;
      for (int b = 0; b < 2; b++)
        phase[b] <= BANK_IDLE;
    end else begin
      case (engine)
        ENGINE_PICK:
          if (|work) begin
            engine_bank <= pick;
            last_bank   <= pick;
            if (phase[pick] == BANK_CLEAR) begin
              clear_index[pick] <= clear_index[pick] + CELL_W'(1);
              if (clear_index[pick] == CELL_W'(CELLS - 1))
                phase[pick] <= BANK_INSERT;
            end else begin
              cell_address <= {pick, insert_index[pick][9:0]};
              engine       <= ENGINE_CELL;
            end
          end
        ENGINE_CELL:  engine <= ENGINE_HOLD_CELL;
        ENGINE_HOLD_CELL: begin
          cell_held <= cell_word;
          engine    <= ENGINE_ENTRY;
        end
        // A lookup takes the table's read port first, and the engine waits.
        ENGINE_ENTRY: if (!lookup) engine <= ENGINE_WAIT;
        ENGINE_WAIT:  engine <= ENGINE_HOLD_ENTRY;
        ENGINE_HOLD_ENTRY: begin
          entry  <= table_word;
          engine <= ENGINE_WRITE;
        end
        default: begin
          engine <= ENGINE_PICK;
          if (table_write)
            insert_index[engine_bank] <= insert_index[engine_bank] + 11'd1;
        end
      endcase

      // restart a bank at its open and stop it at its free
      for (int b = 0; b < 2; b++)
        if (opened[b]) begin
          phase[b]        <= BANK_CLEAR;
          clear_index[b]  <= '0;
          insert_index[b] <= '0;
        end else if (freed[b]) begin
          phase[b] <= bank_phase_t'(complete_now[b] ? BANK_KEPT : BANK_IDLE);
        end
      if (engine != ENGINE_PICK && freed[engine_bank])
        engine <= ENGINE_PICK;
    end

  // Answer a lookup or a step along a list four cycles later. The memory
  // words are held in fabric registers before the answer is chosen.
  logic        answer_valid, answer_walk, answer_range;
  logic        held_valid, held_walk, held_range;
  logic [9:0]  next_word, held_next, held_head;
  logic [10:0] next_address, held_count;

  always_ff @(posedge clk) begin
    next_address <= {bin_bank, bin_address};
    next_word    <= next_memory[next_address];
  end

  logic request_valid, request_walk, request_range;

  always_ff @(posedge clk) begin
    request_valid <= bin_request && !rst;
    request_walk  <= bin_walk;
    request_range <= bin_walk || {1'b0, bin_address} < 11'(CELLS);
    answer_valid  <= request_valid && !rst;
    answer_walk   <= request_walk;
    answer_range  <= request_range;
    held_valid    <= answer_valid && !rst;
    held_walk     <= answer_walk;
    held_range    <= answer_range;
    held_next     <= next_word;
    held_head     <= head;
    held_count    <= count;
    bin_valid     <= held_valid && !rst;
    bin_pointer   <= held_walk ? held_next : held_head;
    bin_count     <= held_walk || !held_range ? '0 : held_count;
  end

endmodule
