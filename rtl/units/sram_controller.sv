// Line store SRAM controller

module sram_controller
  import sorter_pkg::*;
  import line_store_pkg::*;
#(
  parameter int QUEUE_DEPTH_LOG2 = 12,
  parameter int WATERMARK = 3584,
  parameter int WATERMARK_LOW = 3520,
  parameter int CAPTURE_EDGE = 3,
  parameter int STATUS_HEARTBEAT = 1024
) (
  input  logic                clock,
  input  logic [CONTROLLER_RESETS-1:0] part_reset,
  input  logic                config_reset,

  input  logic [1:0]          line_valid,
  output logic [1:0]          line_ready,
  input  logic [1:0][37:0]    line_data,
  input  logic [1:0]          camera_aborted,

  input  logic [1:0]          request_valid,
  output logic [1:0]          request_ready,
  input  read_request_t [1:0] request_data,
  input  logic                core_aborted,

  output logic [1:0]          return_valid,
  input  logic [1:0]          return_ready,
  output read_return_t [1:0]  return_data,

  output logic [1:0]          status_write,
  input  logic [1:0]          status_ready,
  output line_status_t [1:0]  status,

  output sram_address_t       sram_address,
  output logic                sram_write_n,
  output logic                sram_enable_n,
  output sram_word_t          sram_dq_out,
  output logic                sram_dq_oe,
  output logic                sram_dq_delay_load_n,
  output logic                sram_dq_delay_move,
  output logic                sram_dq_delay_direction,
  input  sram_word_t          sram_dq_in,

  input  logic                cfg_write,
  input  logic                cfg_read,
  input  logic [15:0]         cfg_address,
  input  logic [31:0]         cfg_write_data,
  output logic [31:0]         cfg_read_data,
  output logic                cfg_ack
);

  localparam int QUEUE_DEPTH = 1 << QUEUE_DEPTH_LOG2;
  localparam int LEVEL_BITS = QUEUE_DEPTH_LOG2 + 1;
  localparam int LAST_STAGE = CAPTURE_EDGE + 1;
  localparam logic [10:0] LAST_WORD = 11'(LINE_WORDS - 1);

  typedef enum logic [1:0] {
    OP_NONE,
    OP_WRITE,
    OP_READ
  } operation_t;

  // Reset copies by part, the views' parts in pairs
  localparam int PART_INTAKE = 0, PART_REQUEST = 2, PART_WRITER = 4, PART_SCHEDULE = 6,
    PART_ARBITER = 7, PART_COMMAND = 8, PART_READ = 9, PART_STATUS = 10;

  // Clear every slot tag once after power-on; domain resets keep the tags
  logic sweeping;
  logic [10:0] sweep_index;

  always_ff @(posedge clock) begin
    if (config_reset) begin
      sweeping <= 1'b1;
      sweep_index <= '0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 11'd1;
      if (sweep_index == 11'h7ff)
        sweeping <= 1'b0;
    end
  end

  // Write queues, one per view
  localparam int HEAD_DEPTH = 5;

  logic [1:0] queue_push, fetch;
  logic [1:0][37:0] queue_in, fetched_entry, landed;
  logic [1:0][LEVEL_BITS-1:0] queue_level;
  logic [1:0] marker_pending, camera_aborted_seen, line_room, marker_room;
  logic [1:0] landed_valid, head_valid, head_pop;
  logic [37:0] head_entry [2];

  // Take the crossing FIFO's words through a head buffer, so that the queue
  // push depends on registers only. Every head below loads a slot whenever it
  // is free or the head moves on, so that no slot enable waits for the valid
  // in front of it.
  logic [1:0] arrival_valid, arrival_pop;
  logic [1:0][37:0] arrival_data;

  for (genvar view = 0; view < 2; view++) begin : g_arrival
    logic [37:0] slot [2];
    logic [1:0] count, count_next;
    logic push;

    assign push = line_valid[view] && line_ready[view];
    assign count_next = count + {1'b0, push} - {1'b0, arrival_pop[view]};
    assign arrival_data[view] = slot[0];

    always_ff @(posedge clock) begin
      if (arrival_pop[view] || count == 2'd0)
        slot[0] <= count == 2'd2 ? slot[1] : line_data[view];
      if (count != 2'd2)
        slot[1] <= line_data[view];
    end

    always_ff @(posedge clock) begin
      if (part_reset[PART_INTAKE + view] || camera_aborted[view]) begin
        count <= '0;
        arrival_valid[view] <= 1'b0;
        line_ready[view] <= 1'b1;
      end else begin
        count <= count_next;
        arrival_valid[view] <= count_next != 2'd0;
        line_ready[view] <= count_next != 2'd2;
      end
    end
  end

  for (genvar view = 0; view < 2; view++) begin : g_queue
    // Queue an abort marker when the camera side resets, so the partial line
    // closes after the words that were already taken
    always_ff @(posedge clock) begin
      if (part_reset[PART_INTAKE + view]) begin
        marker_pending[view] <= 1'b0;
        camera_aborted_seen[view] <= 1'b0;
      end else begin
        camera_aborted_seen[view] <= camera_aborted[view];
        if (camera_aborted[view] && !camera_aborted_seen[view])
          marker_pending[view] <= 1'b1;
        else if (marker_room[view])
          marker_pending[view] <= 1'b0;
      end
    end

    // Judge room from the level a cycle old, which counts the stores and so
    // misses up to three pushes, and keep one more entry free for the marker
    always_ff @(posedge clock) begin
      line_room[view] <= !sweeping && queue_level[view] < LEVEL_BITS'(QUEUE_DEPTH - 4);
      marker_room[view] <= queue_level[view] < LEVEL_BITS'(QUEUE_DEPTH - 2);
    end

    assign arrival_pop[view] = arrival_valid[view] && !marker_pending[view] && line_room[view];
    assign queue_push[view] = marker_pending[view] ? marker_room[view] : arrival_pop[view];
    assign queue_in[view] = marker_pending[view] ? {ENTRY_ABORT, 36'd0} : arrival_data[view];

    // Count the level as the entries stored and not yet fetched
    logic [QUEUE_DEPTH_LOG2-1:0] write_pointer, read_pointer;
    logic [2:0] room, room_next;
    logic room_left, entry_left, store;
    logic [1:0] fetch_delay;
    logic [37:0] store_entry;

    // Write each pushed entry into the block RAM a cycle later from registers,
    // because the write enable spreads over ten blocks. The pointer and the
    // level follow the registered store too, so that the push, which the
    // crossing's head decides, reaches no counter beside the blocks. The fetch
    // of an entry comes a cycle after its write at the earliest, because the
    // entry flag ignores the last cycle's store.
    always_ff @(posedge clock) begin
      store <= queue_push[view] && !part_reset[PART_INTAKE + view];
      store_entry <= queue_in[view];
    end

    // Read through the block's output register, so a fetched entry leaves the
    // block two cycles after its fetch and holds until the next one
    pf_block_ram #(
      .WIDTH(38),
      .DEPTH_LOG2(QUEUE_DEPTH_LOG2)
    ) queue_ram (
      .clock(clock),
      .write_enable(store),
      .write_address(write_pointer),
      .write_data(store_entry),
      .read_enable(fetch[view]),
      .read_address(read_pointer),
      .read_data(fetched_entry[view])
    );

    // Fetch against a count of free head slots that includes the entries on
    // their way, so that every fetched entry lands and moves on without a stall.
    // Both flags are registered, and the entry flag ignores the last cycle's
    // store, which delays the first fetch after an empty queue by one cycle.
    assign fetch[view] = room_left && entry_left;
    assign room_next = room - 3'(fetch[view]) + 3'(head_pop[view]);

    always_ff @(posedge clock) begin
      if (part_reset[PART_INTAKE + view]) begin
        write_pointer <= '0;
        read_pointer <= '0;
        queue_level[view] <= '0;
        room <= 3'(HEAD_DEPTH);
        room_left <= 1'b1;
        entry_left <= 1'b0;
        fetch_delay <= '0;
        landed_valid[view] <= 1'b0;
      end else begin
        if (store)
          write_pointer <= write_pointer + 1'b1;
        if (fetch[view])
          read_pointer <= read_pointer + 1'b1;
        queue_level[view] <= queue_level[view] + LEVEL_BITS'(store) - LEVEL_BITS'(fetch[view]);
        entry_left <= queue_level[view] > LEVEL_BITS'(1)
                   || (queue_level[view] == LEVEL_BITS'(1) && !fetch[view]);
        room <= room_next;
        room_left <= room_next != 3'd0;
        fetch_delay <= {fetch_delay[0], fetch[view]};
        landed_valid[view] <= fetch_delay[1];
      end
    end

    // Land the block's output in one flip-flop per bit without an enable, so
    // that the head's slot multiplexers start from a flip-flop beside them
    always_ff @(posedge clock)
      landed[view] <= fetched_entry[view];

    // Keep a head of five entries, one for each cycle of the fetch loop, so that a
    // view can write every cycle
    logic [37:0] slot [HEAD_DEPTH];
    logic [2:0] count, count_next;

    assign count_next = count + 3'(landed_valid[view]) - 3'(head_pop[view]);
    assign head_entry[view] = slot[0];

    always_ff @(posedge clock) begin
      for (int index = 0; index < HEAD_DEPTH; index++)
        if (head_pop[view] || int'(count) <= index)
          slot[index] <= index + 1 < HEAD_DEPTH && int'(count) > index + 1 ? slot[index + 1]
                                                                             : landed[view];
    end

    always_ff @(posedge clock) begin
      if (part_reset[PART_INTAKE + view]) begin
        count <= '0;
        head_valid[view] <= 1'b0;
      end else begin
        count <= count_next;
        head_valid[view] <= count_next != 3'd0;
      end
    end
  end

  // Hold three read requests per view
  logic [1:0] read_head_valid, read_head_plenty, read_head_pop;
  read_request_t [1:0] read_head;

  for (genvar view = 0; view < 2; view++) begin : g_request
    read_request_t slot [3];
    logic [1:0] count, count_next;
    logic push;

    assign push = request_valid[view] && request_ready[view];
    assign count_next = count + {1'b0, push} - {1'b0, read_head_pop[view]};
    assign read_head[view] = slot[0];

    always_ff @(posedge clock) begin
      for (int index = 0; index < 3; index++)
        if (read_head_pop[view] || int'(count) <= index)
          slot[index] <= index < 2 && int'(count) > index + 1 ? slot[index + 1]
                                                                : request_data[view];
    end

    always_ff @(posedge clock) begin
      if (part_reset[PART_REQUEST + view] || core_aborted || sweeping) begin
        count <= '0;
        read_head_valid[view] <= 1'b0;
        read_head_plenty[view] <= 1'b0;
        request_ready[view] <= 1'b1;
      end else begin
        count <= count_next;
        read_head_valid[view] <= count_next != 2'd0;
        read_head_plenty[view] <= count_next >= 2'd2;
        request_ready[view] <= count_next != 2'd3;
      end
    end
  end

  // Watermark with hysteresis, so writes go in bursts and turnarounds stay rare.
  // The comparisons are registered a cycle behind the level, which the margin
  // above the watermark covers.
  logic [1:0] urgent, urgent_next, above_watermark, below_watermark;

  always_ff @(posedge clock) begin
    for (int view = 0; view < 2; view++) begin
      above_watermark[view] <= queue_level[view] > LEVEL_BITS'(WATERMARK);
      below_watermark[view] <= queue_level[view] <= LEVEL_BITS'(WATERMARK_LOW);
    end
  end

  always_comb begin
    for (int view = 0; view < 2; view++) begin
      urgent_next[view] = urgent[view];
      if (above_watermark[view])
        urgent_next[view] = 1'b1;
      else if (below_watermark[view])
        urgent_next[view] = 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (part_reset[PART_SCHEDULE])
      urgent <= '0;
    else
      urgent <= urgent_next;
  end

  // Line writer per view: headers, aborts and words become SRAM write offers
  typedef struct packed {
    logic commit;
    sram_address_t address;
    sram_word_t word;
  } offer_t;

  // The run check compares in two stages, and the line after the open one is
  // counted from a register, which the 1,366 words between a header and its
  // commit leave ample time for
  logic [1:0] line_open, on_last_word, extends_run;
  logic [1:0][3:0] next_parts;
  line_number_t [1:0] open_line, open_line_next;
  slot_t [1:0] open_slot;
  logic [1:0][10:0] word_count;
  sram_address_t [1:0] write_address;
  logic [1:0][1:0] base_busy;  // start address stages after a header
  slot_index_t [1:0] base_index;
  sram_address_t [1:0] base_high_part, base_low_part;
  line_status_t [1:0] run;
  line_number_t [1:0] run_next;
  logic [1:0] writer_ready, header_gate;

  logic [1:0] offer_push, offer_valid, offer_plenty, offer_pop, offer_empty;
  offer_t [1:0] offer_in, offer;
  logic [1:0] take_word, take_stray, take_header, take_abort, commit_pending;
  logic header_phase;
  logic [1:0] event_commit, event_drop, event_stray;

  // The tag RAM takes one write a cycle, view A's in even cycles and view B's
  // in odd ones, a commit before a header. A header also waits for its view's
  // last word to leave, so that the commit still finds the line it closes.
  // Every entry waits for room in the offers and for the start address. Both
  // conditions are registered a cycle ahead, so that the pop is one LUT deep.
  // The header gate sees the offers and the commit a cycle late, which can only
  // hold a header back, because a view whose offers are empty and whose head is
  // a header gets no new offer and no commit.
  always_ff @(posedge clock) begin
    if (part_reset[PART_SCHEDULE]) begin
      header_phase <= 1'b0;
      header_gate <= '0;
    end else begin
      header_phase <= !header_phase;
      for (int view = 0; view < 2; view++)
        header_gate[view] <= offer_empty[view] && !take_word[view] && !commit_pending[view]
                          && header_phase != 1'(view);
    end
  end

  always_comb begin
    for (int view = 0; view < 2; view++) begin
      head_pop[view] = head_valid[view] && writer_ready[view]
                    && (!head_entry[view][36] || header_gate[view]);
      take_word[view] = head_pop[view] && head_entry[view][37:36] == ENTRY_WORD && line_open[view];
      take_stray[view] = head_pop[view] && head_entry[view][37:36] == ENTRY_WORD && !line_open[view];
      take_header[view] = head_pop[view] && head_entry[view][37:36] == ENTRY_HEADER;
      take_abort[view] = head_pop[view] && head_entry[view][37];
    end
  end

  for (genvar view = 0; view < 2; view++) begin : g_writer
    assign offer_push[view] = take_word[view];
    assign offer_in[view].commit = on_last_word[view];
    assign offer_in[view].address = write_address[view];
    assign offer_in[view].word = head_entry[view][35:0];

    // Hold three offers
    offer_t slot [3];
    logic [1:0] count, count_next;

    assign count_next = count + {1'b0, offer_push[view]} - {1'b0, offer_pop[view]};
    assign offer[view] = slot[0];

    always_ff @(posedge clock) begin
      for (int index = 0; index < 3; index++)
        if (offer_pop[view] || int'(count) <= index)
          slot[index] <= index < 2 && int'(count) > index + 1 ? slot[index + 1] : offer_in[view];
    end

    always_ff @(posedge clock) begin
      if (part_reset[PART_WRITER + view]) begin
        count <= '0;
        offer_valid[view] <= 1'b0;
        offer_plenty[view] <= 1'b0;
      end else begin
        count <= count_next;
        offer_valid[view] <= count_next != 2'd0;
        offer_plenty[view] <= count_next >= 2'd2;
      end
    end

    assign offer_empty[view] = !offer_valid[view];

`ifndef SYNTHESIS
    // Check that the arbiter never takes a word from an empty write queue
    always_ff @(posedge clock)
      if (!part_reset[PART_WRITER + view] && offer_pop[view] && count == '0)
        $error("sram_controller: view %0d write queue popped while empty", view);
`endif

    always_ff @(posedge clock) begin
      event_drop[view] <= 1'b0;
      event_stray[view] <= take_stray[view];
      base_busy[view] <= {base_busy[view][0], take_header[view]};
      writer_ready[view] <= !take_header[view] && !base_busy[view][0] && count_next != 2'd3;
      if (part_reset[PART_WRITER + view]) begin
        line_open[view] <= 1'b0;
        on_last_word[view] <= 1'b0;
        base_busy[view] <= '0;
        writer_ready[view] <= 1'b1;
        word_count[view] <= '0;
      end else if (take_header[view]) begin
        event_drop[view] <= line_open[view];
        line_open[view] <= 1'b1;
        open_line[view] <= head_entry[view][33:10];
        open_slot[view] <= head_entry[view][9:0];
        word_count[view] <= '0;
        on_last_word[view] <= 1'b0;
      end else if (take_abort[view]) begin
        event_drop[view] <= line_open[view];
        line_open[view] <= 1'b0;
      end else if (take_word[view]) begin
        word_count[view] <= word_count[view] + 11'd1;
        on_last_word[view] <= word_count[view] == LAST_WORD - 11'd1;
        if (on_last_word[view])
          line_open[view] <= 1'b0;
      end
    end

    // Start address of the opened line, (2 slot + view) * 1366 over two cycles
    always_ff @(posedge clock) begin
      if (take_header[view])
        base_index[view] <= {head_entry[view][9:0], 1'(view)};
      base_high_part[view] <= base_high(base_index[view]);
      base_low_part[view] <= base_low(base_index[view]);
      if (base_busy[view][1])
        write_address[view] <= base_high_part[view] + base_low_part[view];
      else if (take_word[view])
        write_address[view] <= write_address[view] + 21'd1;
      open_line_next[view] <= open_line[view] + 24'd1;
      next_parts[view] <= {open_line[view][23:18] == run_next[view][23:18],
                           open_line[view][17:12] == run_next[view][17:12],
                           open_line[view][11:6] == run_next[view][11:6],
                           open_line[view][5:0] == run_next[view][5:0]};
      extends_run[view] <= run[view].valid && &next_parts[view];
    end
  end

  // Arbitrate, writes first above the watermark, then reads, then writes.
  // The grant is decided a cycle ahead from registers only and executed from its
  // own register, so the heads it takes are popped in the cycle after the
  // decision and the next decision discounts them.
  logic [1:0] offer_left, read_left, read_offer;
  logic [1:0] next_write_grant, next_read_grant, write_grant, read_grant;
  logic write_turn, read_turn;
  logic write_allowed, read_allowed;
  operation_t operation;
  logic operation_view;

  // Any urgent queue holds back the reads, even in a cycle in which its next
  // word is not yet offered, and the turns follow the executed grants
  logic urgent_any, read_waiting;
  logic [1:0] write_candidate;

  always_comb begin
    for (int view = 0; view < 2; view++) begin
      offer_left[view] = offer_plenty[view] || (offer_valid[view] && !write_grant[view]);
      read_left[view] = read_head_plenty[view] || (read_head_valid[view] && !read_grant[view]);
    end
    read_offer = read_left & {2{!core_aborted}};
    read_waiting = read_offer != 2'b00;
    write_candidate = offer_left & (urgent | {2{!read_waiting}});

    // Leave one idle cycle on DQ whenever the bus changes direction, because the
    // FPGA drives a whole cycle and would overlap the SRAM's output either way
    write_allowed = read_grant == 2'b00;
    read_allowed = write_grant == 2'b00 && !urgent_any;

    next_write_grant[0] = write_allowed && write_candidate[0] && (!write_candidate[1] || !write_turn);
    next_write_grant[1] = write_allowed && write_candidate[1] && (!write_candidate[0] || write_turn);
    next_read_grant[0] = read_allowed && read_offer[0] && (!read_offer[1] || !read_turn);
    next_read_grant[1] = read_allowed && read_offer[1] && (!read_offer[0] || read_turn);
  end

  always_ff @(posedge clock) begin
    if (part_reset[PART_ARBITER]) begin
      write_grant <= '0;
      read_grant <= '0;
      write_turn <= 1'b0;
      read_turn <= 1'b0;
      urgent_any <= 1'b0;
    end else begin
      write_grant <= next_write_grant;
      read_grant <= next_read_grant;
      urgent_any <= urgent_next != 2'b00;
      if (write_grant != 2'b00)
        write_turn <= write_grant[0];
      if (read_grant != 2'b00)
        read_turn <= read_grant[0];
    end
  end

  assign operation = operation_t'(write_grant != 2'b00 ? OP_WRITE
                                : read_grant != 2'b00 ? OP_READ : OP_NONE);
  assign operation_view = write_grant[1] || read_grant[1];
  assign offer_pop = write_grant;
  assign read_head_pop = read_grant & {2{!core_aborted}};

  offer_t write_offer;
  read_request_t read_request;

  assign write_offer = ({$bits(offer_t){write_grant[0]}} & offer[0])
                     | ({$bits(offer_t){write_grant[1]}} & offer[1]);
  assign read_request = ({$bits(read_request_t){read_grant[0]}} & read_head[0])
                      | ({$bits(read_request_t){read_grant[1]}} & read_head[1]);

  // Commit a line when its last word goes to the SRAM, then extend the
  // contiguous run or restart it at a gap
  logic tag_write;
  slot_index_t tag_write_index;
  logic [24:0] tag_write_value;
  logic slot_view;
  line_status_t committed_run;

  assign slot_view = header_phase;

  // Update the run as a whole, because Icarus rejects a field select after a variable index
  always_comb begin
    committed_run = run[slot_view];
    committed_run.valid = 1'b1;
    committed_run.committed = open_line[slot_view];
    if (!extends_run[slot_view])
      committed_run.since = open_line[slot_view];
  end

  always_ff @(posedge clock) begin
    event_commit <= '0;
    tag_write <= 1'b0;
    if (part_reset[PART_ARBITER]) begin
      commit_pending <= '0;
      for (int view = 0; view < 2; view++) begin
        run[view] <= '0;
        run_next[view] <= '0;
      end
    end else begin
      for (int view = 0; view < 2; view++)
        if (write_grant[view] && write_offer.commit)
          commit_pending[view] <= 1'b1;

      tag_write <= commit_pending[slot_view] || take_header[slot_view];
      tag_write_index <= {commit_pending[slot_view] ? open_slot[slot_view] : head_entry[slot_view][9:0],
                          slot_view};
      tag_write_value <= {commit_pending[slot_view], open_line[slot_view]};
      if (commit_pending[slot_view]) begin
        commit_pending[slot_view] <= 1'b0;
        event_commit[slot_view] <= 1'b1;
        run[slot_view] <= committed_run;
        run_next[slot_view] <= open_line_next[slot_view];
      end
    end
  end

  // Slot tags, valid bit over the line number, read through the block's
  // output register two cycles after the index
  logic [24:0] tag_read;
  slot_index_t tag_read_index;

  pf_block_ram #(
    .WIDTH(25),
    .DEPTH_LOG2(11)
  ) tag_ram (
    .clock(clock),
    .write_enable(sweeping || tag_write),
    .write_address(sweeping ? sweep_index : tag_write_index),
    .write_data(sweeping ? 25'd0 : tag_write_value),
    .read_enable(1'b1),
    .read_address(tag_read_index),
    .read_data(tag_read)
  );

  // SRAM commands through the I/O registers
  // The command registers power up idle, because the I/O registers take their
  // value at the first clock edge, before the synchronous reset has acted.
  sram_word_t write_data_first, write_data_second;
  /* verilator lint_off PROCASSINIT */
  logic write_first = 1'b0, write_second = 1'b0;
  logic command_write_n = 1'b1, command_enable_n = 1'b1, command_drive = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign sram_write_n = command_write_n;
  assign sram_enable_n = command_enable_n;
  assign sram_dq_oe = command_drive;

  always_ff @(posedge clock) begin
    if (part_reset[PART_COMMAND]) begin
      command_write_n <= 1'b1;
      command_enable_n <= 1'b1;
      sram_address <= '0;
      write_first <= 1'b0;
      write_second <= 1'b0;
      command_drive <= 1'b0;
    end else begin
      command_enable_n <= operation == OP_NONE;
      command_write_n <= operation != OP_WRITE;
      sram_address <= write_offer.address | read_request.address;

      // Write data goes to the pins two cycles after its address
      write_first <= operation == OP_WRITE;
      write_second <= write_first;
      command_drive <= write_second;
    end
    write_data_first <= write_offer.word;
    write_data_second <= write_data_first;
    sram_dq_out <= write_data_second;
  end

  // Read pipeline, the slot tag two cycles after the command and then the
  // word. The tag is compared over the next two cycles, which needs a capture
  // edge of 3 or more.
  if (CAPTURE_EDGE < 3) begin : g_capture_check
    $error("sram_controller: CAPTURE_EDGE must be 3 or more for the tag check");
  end

  logic [LAST_STAGE:0] stage_valid;
  logic [LAST_STAGE:0] stage_view;
  logic [LAST_STAGE:0] stage_ok;
  line_number_t [2:0] stage_line;
  logic [4:0] tag_parts;
  logic event_refused;

  always_ff @(posedge clock) begin
    event_refused <= 1'b0;
    if (part_reset[PART_READ] || core_aborted) begin
      stage_valid <= '0;
      return_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:0], operation == OP_READ};
      return_valid[0] <= stage_valid[LAST_STAGE] && !stage_view[LAST_STAGE];
      return_valid[1] <= stage_valid[LAST_STAGE] && stage_view[LAST_STAGE];
      if (stage_valid[4] && !stage_ok[4])
        event_refused <= 1'b1;
    end

    stage_view <= {stage_view[LAST_STAGE-1:0], operation_view};
    tag_read_index <= {read_request.slot, operation_view};
    stage_line <= {stage_line[1:0], read_request.line};
    for (int part = 0; part < 5; part++)
      tag_parts[part] <= tag_read[5*part +: 5] == 5'({1'b1, stage_line[2]} >> (5*part));
    stage_ok[3:0] <= '0;
    stage_ok[4] <= &tag_parts;
    for (int stage = 5; stage <= LAST_STAGE; stage++)
      stage_ok[stage] <= stage_ok[stage-1];

    return_data[0].ok <= stage_ok[LAST_STAGE];
    return_data[0].word <= sram_dq_in;
    return_data[1].ok <= stage_ok[LAST_STAGE];
    return_data[1].word <= sram_dq_in;
  end

  // Line status toward the core, rate limited for the held register. The
  // comparison with the status last sent runs in two stages, so the flags are
  // up to two cycles old, and the hold of 15 cycles covers that. The held
  // register's ready is also taken a cycle late, so a write can meet the first
  // cycle of its reset and be dropped, and the status is then sent again at the
  // next chance.
  logic [1:0][3:0] status_hold;
  logic [1:0][10:0] heartbeat;
  logic [1:0][6:0] status_differs;
  logic [1:0] status_changed, status_idle, heartbeat_due, status_send, status_open;

  for (genvar view = 0; view < 2; view++) begin : g_status_compare
    logic [$bits(line_status_t)-1:0] run_bits, status_bits;

    assign run_bits = run[view];
    assign status_bits = status[view];

    always_ff @(posedge clock) begin
      for (int part = 0; part < 7; part++)
        status_differs[view][part] <= run_bits[7*part +: 7] != status_bits[7*part +: 7];
    end
  end

  always_comb begin
    for (int view = 0; view < 2; view++)
      status_send[view] = status_idle[view] && status_open[view]
                       && (status_changed[view] || heartbeat_due[view]);
  end

  always_ff @(posedge clock) begin
    status_write <= '0;
    status_open <= status_ready;
    if (part_reset[PART_STATUS]) begin
      status_hold <= '0;
      status_changed <= '0;
      status_idle <= '0;
      heartbeat_due <= '0;
      for (int view = 0; view < 2; view++) begin
        status[view] <= '0;
        heartbeat[view] <= 11'd16;
      end
    end else begin
      for (int view = 0; view < 2; view++) begin
        status_changed[view] <= status_differs[view] != '0;
        status_idle[view] <= status_hold[view] == 4'd0;
        heartbeat_due[view] <= heartbeat[view] == 11'd0;
        if (status_hold[view] != 4'd0)
          status_hold[view] <= status_hold[view] - 4'd1;
        if (heartbeat[view] != 11'd0)
          heartbeat[view] <= heartbeat[view] - 11'd1;
        if (status_send[view]) begin
          status_write[view] <= 1'b1;
          status[view] <= run[view];
          status_hold[view] <= 4'd15;
          status_idle[view] <= 1'b0;
          status_changed[view] <= 1'b0;
          heartbeat_due[view] <= !status_ready[view];
          heartbeat[view] <= 11'(STATUS_HEARTBEAT);
        end
      end
    end
  end

  // Counters on the power-on reset
  logic [1:0][31:0] committed_count, dropped_count;
  logic [31:0] stray_count, refused_count;
  logic [1:0][LEVEL_BITS-1:0] peak_level;
  logic return_overflow;
  logic [1:0] return_refused;

  // Follow the level a cycle late. The peak stays exact because the level moves
  // by at most one entry a cycle. The comparison is the borrow of one
  // subtraction, because synthesis otherwise checks its whole difference.
  logic [1:0][LEVEL_BITS-1:0] level_seen;
  logic [1:0][LEVEL_BITS:0] peak_margin;
  logic [1:0] peak_behind;

  for (genvar view = 0; view < 2; view++) begin : g_peak
    assign peak_margin[view] = {1'b0, peak_level[view]} - {1'b0, queue_level[view]};

    always_ff @(posedge clock) begin
      level_seen[view] <= queue_level[view];
      peak_behind[view] <= peak_margin[view][LEVEL_BITS];
    end
  end

  // Both FIFO sides drop ready at once when either domain resets, a cycle before
  // the pipeline is cleared, so only a refusal outside a reset is an overflow
  assign return_refused = return_valid & ~return_ready & {2{!part_reset[PART_READ] && !core_aborted}};

  always_ff @(posedge clock) begin
    if (config_reset) begin
      committed_count <= '0;
      dropped_count <= '0;
      stray_count <= '0;
      refused_count <= '0;
      peak_level <= '0;
      return_overflow <= 1'b0;
    end else begin
      for (int view = 0; view < 2; view++) begin
        committed_count[view] <= committed_count[view] + 32'(event_commit[view]);
        dropped_count[view] <= dropped_count[view] + 32'(event_drop[view]);
        if (peak_behind[view])
          peak_level[view] <= level_seen[view];
      end
      stray_count <= stray_count + 32'(event_stray[0]) + 32'(event_stray[1]);
      refused_count <= refused_count + 32'(event_refused);
      if (return_refused != 2'b00)
        return_overflow <= 1'b1;
    end
  end

  // Take every register request into flip-flops beside the decode first,
  // because the register bridge's request arrives from across the die
  logic request_read, request_write;
  logic [15:0] request_address;
  logic [2:0] request_write_data;

  always_ff @(posedge clock) begin
    request_read <= cfg_read && !config_reset;
    request_write <= cfg_write && !config_reset;
    request_address <= cfg_address;
    request_write_data <= cfg_write_data[2:0];
  end

  logic unused;
  assign unused = ^cfg_write_data[31:3];

  // Decode the address in two halves, the upper twelve bits once for every
  // register and the lower four into a one-hot select, so that neither is more
  // than two LUTs deep. The two halves meet in the last LUT of the read data
  // and in the delay write.
  localparam int REGISTERS = 14;
  logic [REGISTERS-1:0] read_select;
  logic address_known, delay_write, answer_due, read_due;
  logic [2:0] delay_data;

  // The register port and the delay controls take the power-on reset through
  // a copy of their own, because they sit beside the register bridge and the
  // DQ pins, away from the reset synchronizer. The copy is a cycle late,
  // which the power-on reset's length hides.
  logic port_config_reset;

  reset_fanout #(.COPIES(1)) port_reset_copy (
    .clock(clock), .reset(config_reset), .copies(port_config_reset)
  );

  always_ff @(posedge clock) begin
    address_known <= request_address[15:4] == 12'd0;
    delay_data <= request_write_data;
    if (port_config_reset) begin
      read_select <= '0;
      delay_write <= 1'b0;
      answer_due <= 1'b0;
      read_due <= 1'b0;
    end else begin
      for (int index = 0; index < REGISTERS; index++)
        read_select[index] <= request_read && request_address[3:0] == 4'(index);
      delay_write <= request_write && request_address[3:0] == 4'hd;
      answer_due <= request_read || request_write;
      read_due <= request_read;
    end
  end

  // DQ input delay steps from the register port
  logic signed [7:0] delay_offset;
  logic delay_move, delay_load_n, delay_direction;

  always_ff @(posedge clock) begin
    delay_move <= 1'b0;
    delay_load_n <= 1'b1;
    if (port_config_reset) begin
      delay_direction <= 1'b0;
      delay_offset <= '0;
    end else if (delay_write && address_known) begin
      delay_direction <= delay_data[1];
      if (delay_data[2]) begin
        delay_load_n <= 1'b0;
        delay_offset <= '0;
      end else if (delay_data[0]) begin
        delay_move <= 1'b1;
        delay_offset <= delay_data[1] ? delay_offset - 8'sd1 : delay_offset + 8'sd1;
      end
    end
  end

  // Register the controls again, so that the decode sits beside the register
  // port and only a register-to-register route reaches the delays at the pins
  always_ff @(posedge clock) begin
    sram_dq_delay_move <= delay_move;
    sram_dq_delay_load_n <= delay_load_n;
    sram_dq_delay_direction <= delay_direction;
  end

  // Register file, one entry per address from 0
  logic [REGISTERS-1:0][31:0] register_value;

  assign register_value[0] = {23'd0, return_overflow, 2'd0, line_open, 2'd0, status[1].valid,
                              status[0].valid};
  assign register_value[1] = {8'd0, status[0].committed};
  assign register_value[2] = {8'd0, status[0].since};
  assign register_value[3] = {8'd0, status[1].committed};
  assign register_value[4] = {8'd0, status[1].since};
  assign register_value[5] = committed_count[0];
  assign register_value[6] = committed_count[1];
  assign register_value[7] = dropped_count[0];
  assign register_value[8] = dropped_count[1];
  assign register_value[9] = stray_count;
  assign register_value[10] = refused_count;
  assign register_value[11] = {16'(queue_level[1]), 16'(queue_level[0])};
  assign register_value[12] = {16'(peak_level[1]), 16'(peak_level[0])};
  assign register_value[13] = {24'd0, delay_offset};

  // Take the selected entry into the read data as an AND-OR. The entries go in
  // kept pairs, one LUT each, because synthesis otherwise chains the AND-OR
  // five LUTs deep. An unknown address selects nothing and reads 0.
  localparam int PAIRS = REGISTERS / 2;
  (* keep *) logic [PAIRS-1:0][31:0] pair_value;
  logic [31:0] selected_value;

  always_comb begin
    selected_value = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_value[pair] = (register_value[2*pair] & {32{read_select[2*pair]}})
                       | (register_value[2*pair+1] & {32{read_select[2*pair+1]}});
      selected_value = selected_value | pair_value[pair];
    end
  end

  always_ff @(posedge clock) begin
    if (config_reset)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= answer_due;
  end

  // Clear the read data for an address outside the register file through the
  // flip-flops' reset, which keeps that test out of the AND-OR
  always_ff @(posedge clock) begin
    if (config_reset || (read_due && !address_known))
      cfg_read_data <= '0;
    else if (read_due)
      cfg_read_data <= selected_value;
  end

endmodule
