// ===========================================================================
// fme_sequencer.sv         Admission, contexts and read schedule
// ===========================================================================

module fme_sequencer (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    reset_early,
  input  logic                    test_enable,

  // Descriptor stream
  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [47:0]             desc_data,

  // Settings held by the engine
  input  logic                    loaded,
  input  logic [15:0]             lambda,
  input  logic [8:0]              part_enable,

  // Window ring
  input  logic                    window_available,
  input  logic [7:0]              consume_base,
  output logic                    consume,
  output logic                    release_window,

  // Source slots
  input  logic [15:0]             slot_full,
  output logic                    retire,
  output logic [3:0]              retire_slot,
  output logic                    retire_skip,
  output logic [1:0]              retire_readers,
  output logic                    source_valid,
  output logic [3:0]              source_slot,
  output logic                    source_release,
  output logic                    source_last,
  output logic [1:0]              source_strip,
  output logic [3:0]              source_row,
  output logic [1:0]              source_column,

  // Reference read
  output logic                    read_valid,
  output logic [2:0]              read_pair,
  output logic [6:0]              read_address_even,
  output logic [6:0]              read_address_odd,
  output logic                    read_swap,
  output logic [4:0]              read_column,
  output logic [3:0]              read_span,

  // Line buffer
  output logic                    linebuf_write,
  output logic                    linebuf_fill,
  output logic [1:0]              linebuf_column,

  // Lanes
  output logic                    lane_valid,
  output logic [1:0]              lane_strip,
  output logic [3:0]              lane_row,
  output logic [1:0]              lane_column,
  output logic                    lane_last,
  output logic                    lane_region,

  // Vector cost
  output logic                    vector_start,
  output logic [15:0]             vector_mvd_x,
  output logic [15:0]             vector_mvd_y,
  output logic [15:0]             vector_lambda,

  // Argmin and result
  input  logic                    cost_valid,
  input  logic                    cost_region,
  output logic [8:0]              argmin_valid,
  input  logic                    beat_sent,
  output logic [1:0][7:0]         context_tag,
  output logic [1:0][8:0]         context_enable,
  output logic                    read_done,
  output logic                    read_done_region
);

  import fme_pkg::*;

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------
  logic [45:0] queue [2];
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        push;
  logic        admit;
  logic        skip_taken;
  logic        head_taken;

  assign push       = desc_valid & desc_ready;
  assign head_taken = admit | skip_taken;

  always_comb begin
    queue_count_next = queue_count;
    if (push & ~head_taken)
      queue_count_next = queue_count + 2'd1;
    else if (~push & head_taken)
      queue_count_next = queue_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      queue_count <= 2'd0;
    else
      queue_count <= queue_count_next;
  end

  // Entry 0 is the head; taking it shifts entry 1 down.
  always_ff @(posedge clk) begin
    if (head_taken)
      queue[0] <= queue[1];
    if (push) begin
      if (queue_count_next == 2'd1)
        queue[0] <= {desc_data[47:16], desc_data[13:0]};
      else
        queue[1] <= {desc_data[47:16], desc_data[13:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset | reset_early)
      desc_ready <= 1'b0;
    else
      desc_ready <= (queue_count_next != 2'd2);
  end

  logic [7:0]  head_tag;
  logic [3:0]  head_slot;
  logic        head_release;
  logic        head_skip;
  logic [15:0] head_mvd_x;
  logic [15:0] head_mvd_y;

  assign head_tag     = queue[0][7:0];
  assign head_slot    = queue[0][11:8];
  assign head_release = queue[0][12];
  assign head_skip    = queue[0][13];
  assign head_mvd_x   = queue[0][29:14];
  assign head_mvd_y   = queue[0][45:30];

  // ---------------------------------------------------------------------------
  // Read position
  // ---------------------------------------------------------------------------
  // The address stage holds the read that the banks sample at the next edge.
  // Phases 0 to 15 of a strip are fill reads, 16 to 79 the main reads.
  logic       stage_valid;
  logic [1:0] stage_strip;
  logic [6:0] stage_phase;
  logic       stage_region;
  logic [7:0] window_base;
  logic       final_read;
  logic [3:0] reserved;

  assign final_read = stage_valid & (stage_strip == 2'd3) & (stage_phase == 7'd79);

  assign admit = ~reset & (queue_count != 2'd0) & ~head_skip & window_available
               & slot_full[head_slot] & loaded & (reserved <= 4'(BUFFER_BEATS - RESULT_BEATS))
               & (~stage_valid | final_read);

  // A skip descriptor leaves the queue as soon as its slot is full. It needs
  // no window, settings, result room or read stage, so the engine may be busy.
  assign skip_taken = ~reset & (queue_count != 2'd0) & head_skip & slot_full[head_slot];

  assign consume        = admit;
  assign retire         = (admit & head_release) | skip_taken;
  assign retire_slot    = head_slot;
  assign retire_skip    = skip_taken;
  assign release_window = final_read;

  logic [1:0] next_strip;
  logic [6:0] next_phase;

  always_comb begin
    if (stage_phase == 7'd79) begin
      next_strip = stage_strip + 2'd1;
      next_phase = 7'd0;
    end else begin
      next_strip = stage_strip;
      next_phase = stage_phase + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid  <= 1'b0;
      stage_strip  <= 2'd0;
      stage_phase  <= 7'd0;
      stage_region <= 1'b1;
      window_base  <= 8'd0;
    end else if (admit) begin
      stage_valid  <= 1'b1;
      stage_strip  <= 2'd0;
      stage_phase  <= 7'd0;
      stage_region <= ~stage_region;
      window_base  <= consume_base;
    end else if (stage_valid) begin
      stage_valid  <= ~final_read;
      stage_strip  <= next_strip;
      stage_phase  <= next_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // Result room
  // ---------------------------------------------------------------------------
  // A sent beat frees its room one cycle late, from a register, so that
  // res_ready reaches only that register's D pin here: its port budget left
  // no time for the count's adder. The count is never below the true
  // occupancy, so the buffer still cannot overflow; with res_ready held
  // high the room never binds, and after a stall admission comes at most
  // one cycle later.
  logic sent_late;

  always_ff @(posedge clk) begin
    if (reset)
      sent_late <= 1'b0;
    else
      sent_late <= beat_sent;
  end

  always_ff @(posedge clk) begin
    if (reset)
      reserved <= 4'd0;
    else if (admit & ~sent_late)
      reserved <= reserved + 4'(RESULT_BEATS);
    else if (admit & sent_late)
      reserved <= reserved + 4'(RESULT_BEATS - 1);
    else if (sent_late)
      reserved <= reserved - 4'd1;
  end

  // ---------------------------------------------------------------------------
  // Read addresses
  // ---------------------------------------------------------------------------
  // Fill reads take row phase/2, 10 samples from column 4 strip + 2 (phase
  // mod 2). Main reads take row 8 + y, 9 samples from column 4 strip + c.
  logic       next_fill;
  logic [3:0] next_row;
  logic [1:0] next_strip_column;
  logic [2:0] next_pair;
  logic [4:0] next_column;
  logic [1:0] next_row_group;
  logic [5:0] main_phase;
  logic [7:0] next_word;
  logic [7:0] first_word;
  logic [7:0] word;

  always_comb begin
    main_phase = next_phase[5:0] - 6'd16;
    next_fill  = (next_phase < 7'd16);
    if (next_fill) begin
      next_row          = 4'd0;
      next_strip_column = {next_phase[0], 1'b0};
      next_pair         = next_phase[3:1];
      next_row_group    = 2'd0;
    end else begin
      next_row          = main_phase[5:2];
      next_strip_column = main_phase[1:0];
      next_pair         = main_phase[4:2];
      next_row_group    = main_phase[5] ? 2'd2 : 2'd1;
    end
    next_column = {1'b0, next_strip, next_strip_column};
    next_word   = window_base + 8'd3 * {6'd0, next_row_group} + {7'd0, next_column[3]};
    first_word  = consume_base;
    word        = admit ? first_word : next_word;
  end

  // The word at an even number lies in bank 0 of the pair.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= admit | (stage_valid & ~final_read);
    end
  end

  always_ff @(posedge clk) begin
    read_swap         <= word[0];
    read_address_odd  <= word[7:1];
    read_address_even <= word[7:1] + {6'd0, word[0]};
    if (admit) begin
      read_pair   <= 3'd0;
      read_column <= 5'd0;
      read_span   <= 4'd10;
    end else begin
      read_pair   <= next_pair;
      read_column <= next_column;
      read_span   <= next_fill ? 4'd10 : 4'd9;
    end
  end

  // ---------------------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------------------
  // Stage 0 is the address stage, loaded one edge before the banks sample
  // the read; stage k + 1 is therefore registered at R + k.
  typedef struct packed {
    logic       valid;
    logic       fill;
    logic [1:0] column;
    logic [1:0] strip;
    logic [3:0] row;
    logic       last;
    logic       region;
  } control_t;

  control_t control [9];
  control_t control_next;

  always_comb begin
    control_next.valid  = admit | (stage_valid & ~final_read);
    control_next.fill   = admit | next_fill;
    control_next.column = admit ? 2'd0 : next_strip_column;
    control_next.strip  = admit ? 2'd0 : next_strip;
    control_next.row    = admit ? 4'd0 : next_row;
    control_next.last   = ~admit & (next_strip == 2'd3) & (next_phase == 7'd79);
    control_next.region = admit ? ~stage_region : stage_region;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 9; stage++)
        control[stage].valid <= 1'b0;
    end else begin
      control[0].valid <= control_next.valid;
      for (int stage = 1; stage < 9; stage++)
        control[stage].valid <= control[stage - 1].valid;
    end
  end

  always_ff @(posedge clk) begin
    control[0].fill   <= control_next.fill;
    control[0].column <= control_next.column;
    control[0].strip  <= control_next.strip;
    control[0].row    <= control_next.row;
    control[0].last   <= control_next.last;
    control[0].region <= control_next.region;
    for (int stage = 1; stage < 9; stage++) begin
      control[stage].fill   <= control[stage - 1].fill;
      control[stage].column <= control[stage - 1].column;
      control[stage].strip  <= control[stage - 1].strip;
      control[stage].row    <= control[stage - 1].row;
      control[stage].last   <= control[stage - 1].last;
      control[stage].region <= control[stage - 1].region;
    end
  end

  assign read_done        = control[0].valid & control[0].last;
  assign read_done_region = control[0].region;

  assign linebuf_write  = control[4].valid;
  assign linebuf_fill   = control[4].fill;
  assign linebuf_column = control[4].column;

  assign lane_valid  = control[8].valid & ~control[8].fill;
  assign lane_strip  = control[8].strip;
  assign lane_row    = control[8].row;
  assign lane_column = control[8].column;
  assign lane_last   = control[8].valid & control[8].last;
  assign lane_region = control[8].region;

  // ---------------------------------------------------------------------------
  // Contexts
  // ---------------------------------------------------------------------------
  // A context is written at admission and read until the results of its
  // region are packed. The result room rule keeps the next region with the
  // same region bit out until then.
  logic [8:0]  context_enable_value [2];
  logic [3:0]  context_slot [2];
  logic        context_release [2];
  logic [15:0] context_mvd_x [2];
  logic [15:0] context_mvd_y [2];
  logic [15:0] context_lambda [2];

  for (genvar b = 0; b < 2; b++) begin : g_context
    logic        clock;
    logic [7:0]  tag;
    logic [8:0]  enable;
    logic [3:0]  slot;
    logic        release_slot;
    logic [15:0] mvd_x;
    logic [15:0] mvd_y;
    logic [15:0] lambda_value;

    fme_clock_gate u_gate (
      .clk         (clk),
      .enable      (admit & (~stage_region == 1'(b))),
      .test_enable (test_enable),
      .gated_clk   (clock)
    );

    always_ff @(posedge clock) begin
      tag          <= head_tag;
      enable       <= part_enable;
      slot         <= head_slot;
      release_slot <= head_release;
      mvd_x        <= head_mvd_x;
      mvd_y        <= head_mvd_y;
      lambda_value <= lambda;
    end

    assign context_enable_value[b] = enable;
    assign context_slot[b]         = slot;
    assign context_release[b]      = release_slot;
    assign context_mvd_x[b]        = mvd_x;
    assign context_mvd_y[b]        = mvd_y;
    assign context_lambda[b]       = lambda_value;
    assign context_tag[b]          = tag;
    assign context_enable[b]       = enable;
  end

  // ---------------------------------------------------------------------------
  // Source read, vector cost, argmin
  // ---------------------------------------------------------------------------
  assign source_valid   = control[6].valid & ~control[6].fill;
  assign source_slot    = context_slot[control[6].region];
  assign source_release = context_release[control[6].region];
  assign source_last    = control[6].last;
  assign source_strip   = control[6].strip;
  assign source_row     = control[6].row;
  assign source_column  = control[6].column;

  // Regions yet to make their last source read. It comes six cycles after
  // the last window read, when the next region may already be admitted, so
  // up to two are counted. A skip taken in the cycle of such a read does not
  // wait for it.
  logic [1:0] readers;
  logic       source_done;

  assign source_done    = source_valid & source_last;
  assign retire_readers = readers - {1'b0, source_done};

  always_ff @(posedge clk) begin
    if (reset)
      readers <= 2'd0;
    else if (admit & ~source_done)
      readers <= readers + 2'd1;
    else if (~admit & source_done)
      readers <= readers - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(admit && readers == 2'd2))
        else $error("a third region admitted while two still read their slots");
      assert (!(source_done && readers == 2'd0))
        else $error("last source read with no region outstanding");
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      vector_start <= 1'b0;
    else
      vector_start <= stage_valid & (stage_strip == 2'd0) & (stage_phase == 7'(VECTOR_COST_DELAY - 1));
  end

  assign vector_mvd_x  = context_mvd_x[stage_region];
  assign vector_mvd_y  = context_mvd_y[stage_region];
  assign vector_lambda = context_lambda[stage_region];

  assign argmin_valid = {9{cost_valid}} & context_enable_value[cost_region];

endmodule
