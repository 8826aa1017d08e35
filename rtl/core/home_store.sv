// Home atom store

module home_store
  import halo_pkg::*;
#(
  parameter int INDEX_TAG_W = 12
) (
  input  logic                     clk,
  input  logic                     rst,

  // compute bus input port
  input  logic                     in_valid,
  input  record_t                  in_record,
  input  logic                     bus_aligned,

  // halo width staging
  input  logic [COORD_W-1:0]       width_next,
  input  logic [STEP_W-1:0]        width_step,
  input  logic                     width_step_armed,

  // broadcast to the six filters
  output logic                     bcast_valid,
  output record_t                  bcast_record,
  input  logic [FACES-1:0]         bcast_ready,

  // step events
  output logic                     step_begin,
  output logic                     step_end,
  output logic [STEP_W-1:0]        step_number,
  output logic [COORD_W-1:0]       step_width,
  output logic [STATUS_W-1:0]      home_status,

  // statistics
  output logic                     stat_corrected,
  output logic                     stat_uncorrectable,
  output logic                     stat_home_dropped,

  // snapshot read port
  input  logic                     snap_read_valid = 1'b0,
  input  logic                     snap_read_bank = 1'b0,
  input  logic [10:0]              snap_read_address = '0,
  output logic                     snap_read_ready,
  output logic                     snap_data_valid,
  output record_t                  snap_data_record,
  output logic [STEP_W-1:0]        bank_step [2],
  output logic [11:0]              bank_fill [2],
  output logic [1:0]               bank_closed,
  output logic [1:0]               bank_opened,

  // cell index, a lookup when cell_walk is low and a list step when high
  input  logic                     cell_request = 1'b0,
  input  logic                     cell_walk = 1'b0,
  input  logic                     cell_bank = 1'b0,
  input  logic [10:0]              cell_address = '0,
  output logic                     cell_ready,
  output logic                     cell_valid,
  output logic [10:0]              cell_pointer,
  output logic [11:0]              cell_count
);

  localparam int BANK_LOG2 = 11;
  localparam int BANK_SIZE = 1 << BANK_LOG2;
  localparam int FILL_W    = BANK_LOG2 + 1;
  localparam int CHECK_W   = 7;
  localparam int WORD_W    = REC_W + CHECK_W + 1;
  localparam int QUEUE     = 8;
  localparam int ORDER     = 4;
  localparam int CELL_W    = 9;
  localparam int TAG_W     = INDEX_TAG_W;
  localparam int ENTRY_W   = TAG_W + BANK_LOG2 + FILL_W;

  // Bank state
  logic [1:0]              bank_busy;
  logic [1:0]              bank_written;
  logic [COUNT_W-1:0]      bank_count  [2];
  logic [SUM_W-1:0]        bank_sum    [2];
  logic [STATUS_W-1:0]     bank_status [2];

  assign bank_closed = bank_written;

  // Steps in the order they began, head first. Every entry holds a bank. A
  // step whose bank was still held is lost, and it is counted on the newest
  // entry and broadcast after that entry's step as an empty, incomplete step
  // numbered on from it. An entry stays after its bank frees only while its
  // lost steps go out, so at most three entries are ever held. A lost step
  // whose number does not follow marks the entry, and that lost step and
  // every later one of the entry carry home status bit 5.
  logic [ORDER-1:0]        order_bank;
  logic [ORDER-1:0]        order_break;
  logic [STEP_W-1:0]       order_step  [ORDER];
  logic [STEP_W-1:0]       order_lost  [ORDER];
  logic [STEP_W-1:0]       order_break_at [ORDER];
  logic [2:0]              order_count;
  logic                    read_bank;
  logic                    read_lost;
  logic [STEP_W-1:0]       lost_step;
  logic [STEP_W-1:0]       lost_index;
  logic [STEP_W-1:0]       read_step;
  logic                    bank_release;
  logic                    step_release;

  assign read_bank = order_bank[0];
  assign read_step = read_lost ? lost_step : order_step[0];

  // Storage, one array a bank, so each bank's block RAM output is
  // registered before the banks are selected. Synthesis adds no collision
  // logic on them. The write lands a cycle after its take, and the broadcast
  // reader issues the place at the earliest two cycles after the take. A
  // snapshot reads only a free bank, and a bank stays busy from its open
  // until after its last write has landed. A read that meets a write is one
  // that nothing issued.
  (* no_rw_check *) logic [WORD_W-1:0] memory_even [BANK_SIZE];
  (* no_rw_check *) logic [WORD_W-1:0] memory_odd  [BANK_SIZE];

  // Register the input
  logic                    take_valid;
  record_t                 take_record;
  logic [SUM_W-1:0]        take_term;
  logic                    take_begin, take_atom, take_end, take_write;
  logic                    new_bank;

  // Decode the kind, the range and the bank here, so the open and write
  // decisions start from flops of their own instead of the record register,
  // which spans the memories.
  always_ff @(posedge clk) begin
    take_record   <= in_record;
    take_term     <= rec_sum_term(in_record);
    take_valid    <= in_valid && !rst;
    take_begin    <= in_valid && !rst && rec_kind(in_record) == KIND_BEGIN;
    take_atom     <= in_valid && !rst && rec_kind(in_record) == KIND_ATOM;
    take_end      <= in_valid && !rst && rec_kind(in_record) == KIND_END;
    take_write    <= in_valid && !rst && rec_kind(in_record) == KIND_ATOM
                     && in_record[X_LSB+22 +: 2] == 2'b00 && in_record[Y_LSB+22 +: 2] == 2'b00
                     && in_record[Z_LSB+22 +: 2] == 2'b00;
    new_bank      <= in_record[STEP_LSB];
  end

  // Write side
  logic                    writing;
  logic                    write_bank;
  logic [COUNT_W-1:0]      write_count;
  logic [SUM_W-1:0]        write_sum;
  logic                    write_dropped;
  logic                    write_misaligned;
  logic                    atom_write;
  logic [BANK_LOG2:0]      atom_address;
  logic [CHECK_W-1:0]      atom_check;
  logic                    atom_parity;
  logic                    open_bank;
  logic                    open_request;
  logic                    open_lost;
  logic                    order_push;
  logic                    order_room;
  logic [1:0]              order_slot;
  logic [1:0]              tail_slot;
  logic [STEP_W-1:0]       tail_next;
  logic [STEP_W-1:0]       tail_lost;
  logic                    tail_break;
  logic                    drop_pulse;
  logic                    write_ready;

  store_secded_encode #(.DATA_W(REC_W)) encode (
    .data(take_record), .check(atom_check), .parity(atom_parity)
  );

  assign atom_write    = take_write && write_ready;
  assign atom_address  = {write_bank, bank_fill[write_bank][BANK_LOG2-1:0]};
  assign open_request  = take_begin;
  // The order never holds more than three entries, so the room check stays
  // off the reader's release.
  assign order_room    = order_count != 3'(ORDER);
  assign open_bank     = open_request && order_room && (!bank_busy[new_bank]
                         || (bank_release && read_bank == new_bank));
  assign open_lost     = open_request && order_room && !open_bank;
  assign order_push    = open_bank;
  assign order_slot    = 2'(step_release ? order_count - 3'd1 : order_count);
  assign tail_slot     = order_slot - 2'd1;

  // Register the memory write, so the check bits and the enable reach the
  // block RAMs from flops.
  logic                    write_enable;
  logic [BANK_LOG2:0]      write_address;
  logic [CHECK_W-1:0]      write_check;
  logic                    write_parity;
  record_t                 write_record;

  always_ff @(posedge clk) begin
    write_enable  <= atom_write;
    write_address <= atom_address;
    write_check   <= atom_check;
    write_parity  <= atom_parity;
    write_record  <= take_record;
  end

  always_ff @(posedge clk)
    if (write_enable) begin
      if (write_address[BANK_LOG2])
        memory_odd[write_address[BANK_LOG2-1:0]] <= {write_parity, write_check, write_record};
      else
        memory_even[write_address[BANK_LOG2-1:0]] <= {write_parity, write_check, write_record};
    end

  always_ff @(posedge clk) begin
    drop_pulse  <= 1'b0;
    bank_opened <= '0;

    if (rst) begin
      writing          <= 1'b0;
      write_ready      <= 1'b0;
      write_bank       <= 1'b0;
      write_count      <= '0;
      write_sum        <= '0;
      write_dropped    <= 1'b0;
      write_misaligned <= 1'b0;
      bank_busy        <= '0;
      bank_written     <= '0;
      order_count      <= '0;
      order_bank       <= '0;
      order_break      <= '0;
    end else begin
      if (writing && !bus_aligned)
        write_misaligned <= 1'b1;

      // free the bank the reader has finished
      if (bank_release)
        bank_busy[read_bank] <= 1'b0;

      if (take_begin) begin
        // A begin inside an open write-back ends that step short.
        if (writing) begin
          bank_written[write_bank] <= 1'b1;
          bank_count[write_bank]   <= write_count;
          bank_sum[write_bank]     <= write_sum;
          bank_status[write_bank]  <= STATUS_W'((1 << HS_INCOMPLETE) | (1 << HS_COUNT)
                                      | (int'(write_misaligned) << HS_BUS_ALIGN));
        end
        writing          <= open_bank;
        write_ready      <= open_bank && FILL_W'(0) != FILL_W'(BANK_SIZE);
        write_bank       <= new_bank;
        write_count      <= '0;
        write_sum        <= '0;
        write_dropped    <= 1'b0;
        write_misaligned <= !bus_aligned;
        if (open_bank) begin
          bank_busy[new_bank]    <= 1'b1;
          bank_written[new_bank] <= 1'b0;
          bank_fill[new_bank]    <= '0;
          bank_step[new_bank]    <= rec_step(take_record);
          bank_opened[new_bank]  <= 1'b1;
        end else begin
          drop_pulse <= 1'b1;
        end
      end else if (take_atom) begin
        if (writing) begin
          write_count <= write_count + COUNT_W'(1);
          write_sum   <= write_sum + take_term;
        end
        // keep the room of the open bank in a flop, off the memory write enables
        if (atom_write) begin
          bank_fill[write_bank] <= bank_fill[write_bank] + FILL_W'(1);
          write_ready           <= bank_fill[write_bank] + FILL_W'(1) != FILL_W'(BANK_SIZE);
        end else begin
          drop_pulse <= 1'b1;
          if (writing) write_dropped <= 1'b1;
        end
      end else if (take_end) begin
        if (writing) begin
          writing                  <= 1'b0;
          write_ready              <= 1'b0;
          bank_written[write_bank] <= 1'b1;
          bank_count[write_bank]   <= write_count;
          bank_sum[write_bank]     <= write_sum;
          bank_status[write_bank]  <= STATUS_W'(
              (int'(write_count != rec_count(take_record)) << HS_COUNT)
            | (int'(write_sum != rec_sum(take_record)) << HS_SUM)
            | (int'(write_misaligned || !bus_aligned) << HS_BUS_ALIGN)
            | (int'(write_dropped || write_misaligned || !bus_aligned
                    || write_count != rec_count(take_record)
                    || write_sum != rec_sum(take_record)) << HS_INCOMPLETE));
        end else begin
          drop_pulse <= 1'b1;
        end
      end

      // keep the step order, allowing a release and a begin in one cycle
      if (step_release) begin
        order_bank[ORDER-2:0]  <= order_bank[ORDER-1:1];
        order_break[ORDER-2:0] <= order_break[ORDER-1:1];
      end
      if (order_push) begin
        order_bank[order_slot]  <= new_bank;
        order_break[order_slot] <= 1'b0;
      end
      // a lost step whose number does not follow the entry's marks it
      if (open_lost && rec_step(take_record) != tail_next)
        order_break[tail_slot] <= 1'b1;
      order_count <= order_count + 3'(order_push) - 3'(step_release);
    end
  end

  always_ff @(posedge clk) begin
    if (step_release)
      for (int i = 0; i < ORDER - 1; i++) begin
        order_step[i]     <= order_step[i + 1];
        order_lost[i]     <= order_lost[i + 1];
        order_break_at[i] <= order_break_at[i + 1];
      end
    if (order_push) begin
      order_step[order_slot] <= rec_step(take_record);
      order_lost[order_slot] <= '0;
    end
    if (open_lost) begin
      order_lost[tail_slot] <= tail_lost + STEP_W'(1);
      if (!tail_break)
        order_break_at[tail_slot] <= tail_lost + STEP_W'(1);
    end
  end

  // Keep the newest entry's next step number and lost count in registers,
  // off the order's multiplexers
  always_ff @(posedge clk)
    if (order_push) begin
      tail_next  <= rec_step(take_record) + STEP_W'(1);
      tail_lost  <= '0;
      tail_break <= 1'b0;
    end else if (open_lost) begin
      tail_next  <= tail_next + STEP_W'(1);
      tail_lost  <= tail_lost + STEP_W'(1);
      if (rec_step(take_record) != tail_next)
        tail_break <= 1'b1;
    end

  // Read side
  // The reader follows the write pointer of the oldest open bank. Items go
  // through a five-stage pipeline into a queue, and the issue credit covers
  // the queue and every item in flight, so the pipeline never stalls.
  typedef enum logic [1:0] {
    READ_BEGIN,
    READ_ATOMS,
    READ_RELEASE
  } read_phase_t;

  read_phase_t             read_phase;
  logic [FILL_W-1:0]       read_index;
  logic [COORD_W-1:0]      active_width;
  logic [3:0]              queue_count;
  logic [2:0]              in_flight;
  logic                    credit;
  logic                    issue;
  logic                    issue_atom;
  record_t                 issue_record;
  logic                    bcast_take;
  logic                    bank_ready;
  logic [COORD_W-1:0]      begin_width;
  logic                    lost_flagged;

  assign bank_ready  = order_count != 3'd0 && (read_lost || bank_busy[read_bank]);
  assign begin_width = width_step_armed && width_step == read_step ? width_next : active_width;
  assign lost_flagged = order_break[0] && lost_index >= order_break_at[0];

  // Credit and waiting atoms
  // Both are formed in registers for either outcome of this cycle's issue
  // and selected by the registered issue, so the issue decision starts from
  // flops. The credit leaves out a take of the same cycle, which delays an
  // issue by a cycle at most. The waiting flag sees the fill a cycle late.
  // The fill only grows, and a bank's end is taken at least a cycle after
  // its last atom, so a late fill never ends a bank early, and an atom is
  // read two cycles after its write.
  logic credit_now, credit_after;
  logic waiting_begin, waiting_now, waiting_after;
  logic began_last, atom_last, issued_last;
  logic atoms_waiting;

  always_ff @(posedge clk) begin
    credit_now    <= 4'(queue_count) + 4'(in_flight) < 4'(QUEUE);
    credit_after  <= 4'(queue_count) + 4'(in_flight) < 4'(QUEUE - 1);
    waiting_begin <= bank_fill[read_bank] != '0;
    waiting_now   <= read_index != bank_fill[read_bank];
    waiting_after <= read_index + FILL_W'(1) != bank_fill[read_bank];
    began_last    <= read_phase == READ_BEGIN;
    atom_last     <= issue_atom;
    issued_last   <= issue && !rst;
  end

  assign credit        = issued_last ? credit_after : credit_now;
  assign atoms_waiting = began_last ? waiting_begin : atom_last ? waiting_after : waiting_now;

  always_comb begin
    issue        = 1'b0;
    issue_atom   = 1'b0;
    issue_record = make_control(KIND_BEGIN, read_step, '0, '0, begin_width, '0);
    if (credit && bank_ready) begin
      case (read_phase)
        READ_BEGIN: issue = 1'b1;
        READ_ATOMS:
          if (read_lost) begin
            issue        = 1'b1;
            issue_record = make_control(KIND_END, read_step, '0, '0, active_width,
                                        STATUS_W'((1 << HS_INCOMPLETE) | (1 << HS_COUNT)
                                                  | (int'(lost_flagged) << HS_PROTOCOL)));
          end else if (atoms_waiting) begin
            issue      = 1'b1;
            issue_atom = 1'b1;
          end else if (bank_written[read_bank]) begin
            issue        = 1'b1;
            issue_record = make_control(KIND_END, read_step, bank_count[read_bank],
                                        bank_sum[read_bank], active_width, bank_status[read_bank]);
          end
        default: ;
      endcase
    end
  end

  // Register both releases on the issue of the end record, so they reach the
  // write side and the order from flops. The release cycle's lost count is
  // the entry's count after this cycle, which a lost begin of this cycle may
  // still raise when the entry is the newest.
  logic ending;
  logic lost_raised;

  assign ending      = read_phase == READ_ATOMS && issue && !issue_atom;
  assign lost_raised = open_lost && tail_slot == 2'd0;

  always_ff @(posedge clk) begin
    bank_release <= !rst && ending && !read_lost;
    step_release <= !rst && ending && (lost_raised ? lost_index == tail_lost + STEP_W'(1)
                                                   : lost_index == order_lost[0]);
  end

  always_ff @(posedge clk)
    if (rst) begin
      read_phase   <= READ_BEGIN;
      read_index   <= '0;
      read_lost    <= 1'b0;
      lost_index   <= '0;
      // Resume with the host's applied width, which ctrl still holds as the
      // next width unless a later change is armed.
      active_width <= width_step_armed ? COORD_W'(HALO_WIDTH_DEFAULT) : width_next;
    end else if (read_phase == READ_RELEASE) begin
      // go on with the entry's lost steps, or take the next entry
      read_phase <= READ_BEGIN;
      if (step_release) begin
        read_lost  <= 1'b0;
        lost_index <= '0;
      end else begin
        read_lost  <= 1'b1;
        lost_index <= lost_index + STEP_W'(1);
        lost_step  <= read_lost ? lost_step + STEP_W'(1) : order_step[0] + STEP_W'(1);
      end
    end else if (issue) begin
      if (read_phase == READ_BEGIN) begin
        read_phase   <= READ_ATOMS;
        read_index   <= '0;
        active_width <= begin_width;
      end else if (issue_atom) begin
        read_index <= read_index + FILL_W'(1);
      end else begin
        read_phase <= READ_RELEASE;
      end
    end

  // Snapshot reads take a bank's memory port only while the bank is free,
  // and the broadcast reads a busy bank only, so the two never meet.
  logic                    snap_take;
  logic [BANK_LOG2-1:0]    even_address, odd_address;

  assign snap_read_ready = !rst && !bank_busy[snap_read_bank];
  assign snap_take       = snap_read_valid && snap_read_ready;
  assign even_address    = snap_take && !snap_read_bank ? snap_read_address
                                                        : read_index[BANK_LOG2-1:0];
  assign odd_address     = snap_take && snap_read_bank ? snap_read_address
                                                       : read_index[BANK_LOG2-1:0];

  // Pipeline stage 1: memory read
  logic              stage1_valid, stage1_atom;
  record_t           stage1_control;
  logic [WORD_W-1:0] stage1_even, stage1_odd;
  logic              stage1_bank;

  always_ff @(posedge clk) begin
    stage1_even <= memory_even[even_address];
    stage1_odd  <= memory_odd[odd_address];
    stage1_bank <= read_bank;
  end

  always_ff @(posedge clk) begin
    stage1_atom    <= issue_atom;
    stage1_control <= issue_record;
    stage1_valid   <= issue && !rst;
  end

  // Stage 2: register both banks' words in fabric, because the block RAM
  // output is too slow to feed a mux within the cycle
  logic              held_valid, held_atom, held_bank;
  logic [WORD_W-1:0] held_even, held_odd;
  record_t           held_control;

  always_ff @(posedge clk) begin
    held_valid   <= stage1_valid && !rst;
    held_atom    <= stage1_atom;
    held_bank    <= stage1_bank;
    held_even    <= stage1_even;
    held_odd     <= stage1_odd;
    held_control <= stage1_control;
  end

  // Select the bank
  logic              stage2_valid, stage2_atom;
  logic [WORD_W-1:0] stage2_word;
  record_t           stage2_control;

  always_ff @(posedge clk) begin
    stage2_valid   <= held_valid && !rst;
    stage2_atom    <= held_atom;
    stage2_word    <= held_bank ? held_odd : held_even;
    stage2_control <= held_control;
  end

  // Stage 3: syndrome
  logic              stage3_valid, stage3_atom;
  record_t           stage3_record;
  logic [CHECK_W-1:0] stage3_syndrome, syndrome;
  logic              stage3_parity_error, parity_error;

  store_secded_syndrome #(.DATA_W(REC_W)) syndrome_check (
    .data(stage2_word[REC_W-1:0]), .check(stage2_word[REC_W +: CHECK_W]),
    .parity(stage2_word[WORD_W-1]), .syndrome(syndrome), .parity_error(parity_error)
  );

  always_ff @(posedge clk) begin
    stage3_valid        <= stage2_valid && !rst;
    stage3_atom         <= stage2_atom;
    stage3_record       <= stage2_atom ? stage2_word[REC_W-1:0] : stage2_control;
    stage3_syndrome     <= stage2_atom ? syndrome : '0;
    stage3_parity_error <= stage2_atom && parity_error;
  end

  // Stage 4: correct, and mark the step end
  record_t corrected;
  logic    single_error, double_error;
  logic    step_ecc_failed;
  logic    queue_push;
  record_t queue_record;

  store_secded_correct #(.DATA_W(REC_W)) correct (
    .data(stage3_record), .syndrome(stage3_syndrome), .parity_error(stage3_parity_error),
    .corrected(corrected), .single_error(single_error), .double_error(double_error)
  );

  always_comb begin
    queue_push   = stage3_valid;
    queue_record = stage3_atom ? corrected : stage3_record;
    if (!stage3_atom && rec_kind(stage3_record) == KIND_END && step_ecc_failed) begin
      queue_record[HS_ECC]        = 1'b1;
      queue_record[HS_INCOMPLETE] = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      step_ecc_failed    <= 1'b0;
      stat_corrected     <= 1'b0;
      stat_uncorrectable <= 1'b0;
    end else begin
      stat_corrected     <= stage3_valid && stage3_atom && single_error;
      stat_uncorrectable <= stage3_valid && stage3_atom && double_error;
      if (stage3_valid) begin
        if (!stage3_atom)
          step_ecc_failed <= 1'b0;
        else if (double_error)
          step_ecc_failed <= 1'b1;
      end
    end

  // Broadcast queue
  record_t          queue [QUEUE];
  logic [2:0]       queue_head, queue_tail;

  always_ff @(posedge clk)
    if (queue_push) queue[queue_tail] <= queue_record;

  // The filters' ready depends on their registers only, so valid may wait
  // for all six without a loop. Each filter then takes the record exactly once.
  assign bcast_record = queue[queue_head];
  assign bcast_valid  = queue_count != '0 && &bcast_ready;
  assign bcast_take   = bcast_valid;

  always_ff @(posedge clk)
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      in_flight   <= '0;
    end else begin
      if (queue_push) queue_tail <= queue_tail + 3'd1;
      if (bcast_take) queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + 4'(queue_push) - 4'(bcast_take);
      in_flight   <= in_flight + 3'(issue) - 3'(queue_push);
    end

  // Step events
  always_ff @(posedge clk) begin
    step_begin <= 1'b0;
    step_end   <= 1'b0;
    if (rst) begin
      step_number <= '0;
      step_width  <= COORD_W'(HALO_WIDTH_DEFAULT);
      home_status <= '0;
    end else if (bcast_take) begin
      step_number <= rec_step(bcast_record);
      step_width  <= rec_width(bcast_record);
      if (rec_kind(bcast_record) == KIND_BEGIN) begin
        step_begin  <= 1'b1;
        home_status <= '0;
      end else if (rec_kind(bcast_record) == KIND_END) begin
        step_end    <= 1'b1;
        home_status <= rec_status(bcast_record);
      end
    end
  end

  assign stat_home_dropped = drop_pulse;

  // Snapshot reads: bank select, syndrome and correction, as on the
  // broadcast path, from the shared fabric copies of the memory words
  logic              snap1_valid, snap1_bank, snap2_valid, snap2_bank;
  logic              snap3_valid, snap4_valid;
  logic [WORD_W-1:0] snap3_word;
  record_t           snap4_record;
  logic [CHECK_W-1:0] snap_syndrome, snap4_syndrome;
  logic              snap_parity_error, snap4_parity_error;
  record_t           snap_corrected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic              snap_single, snap_double;
  /* verilator lint_on UNUSEDSIGNAL */

  store_secded_syndrome #(.DATA_W(REC_W)) snap_syndrome_check (
    .data(snap3_word[REC_W-1:0]), .check(snap3_word[REC_W +: CHECK_W]),
    .parity(snap3_word[WORD_W-1]), .syndrome(snap_syndrome), .parity_error(snap_parity_error)
  );

  store_secded_correct #(.DATA_W(REC_W)) snap_correct (
    .data(snap4_record), .syndrome(snap4_syndrome), .parity_error(snap4_parity_error),
    .corrected(snap_corrected), .single_error(snap_single), .double_error(snap_double)
  );

  always_ff @(posedge clk) begin
    snap1_valid        <= snap_take;
    snap1_bank         <= snap_read_bank;
    snap2_valid        <= snap1_valid && !rst;
    snap2_bank         <= snap1_bank;
    snap3_valid        <= snap2_valid && !rst;
    snap3_word         <= snap2_bank ? held_odd : held_even;
    snap4_valid        <= snap3_valid && !rst;
    snap4_record       <= snap3_word[REC_W-1:0];
    snap4_syndrome     <= snap_syndrome;
    snap4_parity_error <= snap_parity_error;
    snap_data_valid    <= snap4_valid && !rst;
    snap_data_record   <= snap_corrected;
  end

  // Cell index
  // Each bank keeps, per cell of L/8, the newest atom and the count, and per
  // atom the next older atom of its cell. An entry is current only when its
  // tag equals the bank's tag, which moves on at every open, so an open needs
  // no clear. A scrubber rewrites stale entries as empty in idle cycles, so
  // a tag cannot come round again to an entry written 4,096 opens earlier.
  // The tags keep their value through a reset for the same reason.
  logic [ENTRY_W-1:0]      cell_table [2 << CELL_W];
  logic [BANK_LOG2-1:0]    cell_next  [2 * BANK_SIZE];
  logic [TAG_W-1:0]        index_tag  [2];

  // Start the tags at zero, as the device does after configuration
  initial for (int bank = 0; bank < 2; bank++) index_tag[bank] = '0;

  always_ff @(posedge clk)
    if (!rst && open_bank)
      index_tag[new_bank] <= index_tag[new_bank] + TAG_W'(1);

  typedef enum logic [1:0] {
    OP_SCRUB,
    OP_INSERT,
    OP_LOOKUP,
    OP_WALK
  } index_op_t;

  // Pick this cycle's operation. Inserts come with the write, and lookups
  // wait while a record is in the input register.
  index_op_t               op0_kind;
  logic [CELL_W:0]         op0_key;
  logic [TAG_W-1:0]        op0_tag;
  logic [CELL_W:0]         scrub_key;
  logic [CELL_W-1:0]       take_cell;

  assign take_cell  = {take_record[X_LSB + BOX_LOG2 - 1 -: 3], take_record[Y_LSB + BOX_LOG2 - 1 -: 3],
                       take_record[Z_LSB + BOX_LOG2 - 1 -: 3]};
  assign cell_ready = !take_valid;

  always_comb begin
    op0_kind = OP_SCRUB;
    op0_key  = scrub_key;
    if (atom_write) begin
      op0_kind = OP_INSERT;
      op0_key  = {write_bank, take_cell};
    end else if (cell_request && cell_ready) begin
      op0_kind = index_op_t'(cell_walk ? OP_WALK : OP_LOOKUP);
      op0_key  = {cell_bank, cell_address[CELL_W-1:0]};
    end
    op0_tag = index_tag[op0_key[CELL_W]];
  end

  always_ff @(posedge clk)
    if (rst)
      scrub_key <= '0;
    else if (op0_kind == OP_SCRUB)
      scrub_key <= scrub_key + 1'b1;

  // Stage 1: read the entry and the list link
  index_op_t               op1_kind, op2_kind;
  logic                    op1_valid, op2_valid;
  logic [CELL_W:0]         op1_key, op2_key;
  logic [TAG_W-1:0]        op1_tag, op2_tag;
  logic [BANK_LOG2-1:0]    op1_atom, op2_atom;
  logic [ENTRY_W-1:0]      table_word, table_held;
  logic [BANK_LOG2-1:0]    next_word, next_held;
  logic [BANK_LOG2:0]      next_address;

  assign next_address = {cell_bank, cell_address};

  always_ff @(posedge clk) begin
    table_word <= cell_table[op0_key];
    next_word  <= cell_next[next_address];
    op1_valid  <= !rst;
    op1_kind   <= op0_kind;
    op1_key    <= op0_key;
    op1_tag    <= op0_tag;
    op1_atom   <= atom_address[BANK_LOG2-1:0];
  end

  // Stage 2: hold the words in fabric, and match the entry against the two
  // writes that the read did not see
  logic                    write_last;
  logic [CELL_W:0]         last_key;
  logic [ENTRY_W-1:0]      last_entry, prior_entry;
  logic                    match_last, match_prior;
  logic                    op2_writes;

  assign op2_writes = op2_valid && (op2_kind == OP_INSERT || op2_kind == OP_SCRUB);

  always_ff @(posedge clk) begin
    table_held  <= table_word;
    next_held   <= next_word;
    op2_valid   <= op1_valid && !rst;
    op2_kind    <= op1_kind;
    op2_key     <= op1_key;
    op2_tag     <= op1_tag;
    op2_atom    <= op1_atom;
    match_last  <= op2_writes && op2_key == op1_key;
    match_prior <= write_last && last_key == op1_key;
  end

  // Stage 3: update the entry
  logic [ENTRY_W-1:0]      base, entry_new;
  logic [TAG_W-1:0]        base_tag;
  logic [BANK_LOG2-1:0]    base_head;
  logic [FILL_W-1:0]       base_count;
  logic                    current;

  assign base    = match_last ? last_entry : match_prior ? prior_entry : table_held;
  assign {base_tag, base_head, base_count} = base;
  assign current = base_tag == op2_tag;

  always_comb
    if (op2_kind == OP_INSERT)
      entry_new = {op2_tag, op2_atom, current ? base_count + FILL_W'(1) : FILL_W'(1)};
    else
      entry_new = current ? base : {op2_tag, BANK_LOG2'(0), FILL_W'(0)};

  always_ff @(posedge clk) begin
    if (op2_writes)
      cell_table[op2_key] <= entry_new;
    if (op2_valid && op2_kind == OP_INSERT)
      cell_next[{op2_key[CELL_W], op2_atom}] <= base_head;
  end

  always_ff @(posedge clk) begin
    write_last  <= op2_writes && !rst;
    last_key    <= op2_key;
    last_entry  <= entry_new;
    prior_entry <= last_entry;
  end

  // Answer a lookup or a list step three cycles after the request
  always_ff @(posedge clk) begin
    cell_valid   <= op2_valid && (op2_kind == OP_LOOKUP || op2_kind == OP_WALK) && !rst;
    cell_pointer <= op2_kind == OP_WALK ? next_held : base_head;
    cell_count   <= op2_kind == OP_LOOKUP && current ? base_count : '0;
  end

endmodule
