// Root solver and candidate assembly for one sample at a time, on one shared FMA.
module solver (
  input  logic          clk,
  input  logic          rst,
  input  logic          flush,

  input  logic          sq_avail,
  output logic          sq_rd_en,
  output logic [5:0]    sq_rd_beat,
  input  logic [63:0]   sq_rd_data,
  output logic          sq_pop,

  output logic          store_ce,
  output logic          store_we,
  output logic [6:0]    store_addr,
  output logic [63:0]   store_wdata,
  input  logic [63:0]   store_rdata,

  output logic          post_valid,
  input  logic          post_ready,
  output logic [3:0]    post_count,
  output logic          post_buffer,
  input  logic          post_release,

  input  logic          cand_rd_req,
  input  logic          cand_rd_buffer,
  input  logic [3:0]    cand_rd_index,
  output logic          cand_rd_valid,
  output logic [143:0]  cand_rd_data,

  output logic          dropped_pulse,
  output logic          active,
  output logic [15:0]   last_solve_cycles
);

  localparam int THREADS = 10;
  localparam int DEPTH = 22;
  localparam int NEWTON = 2;

  // STORE LAYOUT
  localparam logic [6:0] P9_ADDR = 7'd64;          // {p9[1], p9[0]}
  localparam logic [6:0] STURM_BASE = 7'd64;       // {b(k), a(k)} at 64 + k
  localparam logic [6:0] SLOPE_BASE = 7'd80;       // {p1[2i+1], p1[2i]} at 80 + i

  // THREAD WORDS
  localparam logic [2:0] LOW = 3'd0;
  localparam logic [2:0] MID = 3'd1;
  localparam logic [2:0] VALUE_A = 3'd2;
  localparam logic [2:0] VALUE_B = 3'd3;
  localparam logic [2:0] QUOTIENT = 3'd4;
  localparam logic [2:0] RECIPROCAL = 3'd4;
  localparam logic [2:0] ERROR = 3'd5;
  localparam logic [2:0] SUM = 3'd5;

  // SCALAR WORDS
  localparam logic [2:0] LEAD = 3'd0;              // leading coefficient of p(k)
  localparam logic [2:0] NEXT = 3'd1;              // second coefficient of p(k)
  localparam logic [2:0] PRIOR_LEAD = 3'd2;        // of p(k-1)
  localparam logic [2:0] PRIOR_NEXT = 3'd3;
  localparam logic [2:0] SCALAR_R = 3'd4;
  localparam logic [2:0] SCALAR_E = 3'd5;
  localparam logic [2:0] QUOTIENT_A = 3'd6;
  localparam logic [2:0] QUOTIENT_B = 3'd7;

  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_SLOPE,
    PHASE_BUILD,
    PHASE_INIT,
    PHASE_LEVEL,
    PHASE_START,
    PHASE_NEWTON,
    PHASE_COFACTOR,
    PHASE_LARGEST,
    PHASE_SCALE,
    PHASE_HOLD,
    PHASE_CONVERT,
    PHASE_DRAIN,
    PHASE_DONE
  } phase_t;

  typedef enum logic [2:0] {A_THREAD, A_SCALAR, A_MEMORY, A_HALF, A_LARGEST} a_select_t;
  typedef enum logic [2:0] {B_THREAD, B_LEFT, B_SCALAR, B_ONE, B_INDEX, B_SIGN} b_select_t;
  typedef enum logic [2:0] {C_THREAD, C_SCALAR, C_MEMORY, C_ONE, C_ZERO, C_LOW} c_select_t;
  typedef enum logic [1:0] {TO_NONE, TO_THREAD, TO_SCALAR} destination_t;

  typedef enum logic [3:0] {
    EFFECT_NONE,
    EFFECT_PAIR_BY_THREAD,
    EFFECT_PAIR_LOW,
    EFFECT_PAIR_STORE,
    EFFECT_COUNT_FIRST,
    EFFECT_COUNT,
    EFFECT_COUNT_ENDS,
    EFFECT_COUNT_DECIDES,
    EFFECT_DROP_ZERO,
    EFFECT_LARGEST_FIRST,
    EFFECT_LARGEST,
    EFFECT_LARGEST_LAST,
    EFFECT_CONVERT
  } effect_t;

  typedef struct packed {
    logic [3:0]   threads;
    logic         wait_all;                // next instruction reads other threads' results
    logic         drain;                   // sequencer decides on the results
    logic         fetch_a;
    logic         queue_a;                 // else store
    logic [6:0]   address_a;
    logic         high_a;
    logic         fetch_c;
    logic         queue_c;
    logic [6:0]   address_c;
    logic         high_c;
    a_select_t    a_select;
    logic [2:0]   a_index;
    logic         a_seed;
    logic         a_negate;
    b_select_t    b_select;
    logic [2:0]   b_index;
    c_select_t    c_select;
    logic [2:0]   c_index;
    logic         c_negate;
    destination_t destination;
    logic [2:0]   destination_index;
    effect_t      effect;
    logic         capture;                 // top two results become LEAD and NEXT
    logic         check_lead;
    logic         halve;
    logic         find_shared;
    logic         start_low;               // every interval starts at -2^bound
    logic [6:0]   store_base;
    logic [3:0]   element;
  } instruction_t;

  typedef struct packed {
    logic [3:0]   thread;
    logic         last;
    logic         second_last;
    logic         product_sign;
    destination_t destination;
    logic [2:0]   destination_index;
    effect_t      effect;
    logic         capture;
    logic [6:0]   store_base;
    logic [3:0]   element;
  } tag_t;

  // SEQUENCER STATE
  phase_t       phase;
  logic [5:0]   step;
  logic [4:0]   loop;                      // k, level or Newton step
  logic [1:0]   rotation;                  // build words: previous, current, new
  logic [3:0]   period;
  logic [3:0]   roots;
  logic         cut;
  logic         popped;
  logic [15:0]  cycles;
  instruction_t decoded;
  instruction_t ins;                       // decoded one cycle late
  logic [4:0]   length;
  logic         instruction_end;
  phase_t       following_phase;

  // DATAPATH STATE
  logic [31:0]  scalar [8];
  logic [31:0]  half;
  logic [3:0]   count_low;
  logic [3:0]   count_high;
  logic [31:0]  pair;
  logic [31:0]  memory_a;
  logic [31:0]  memory_c;
  logic [31:0]  memory_next_a;
  logic [31:0]  memory_next_c;
  logic [THREADS-1:0]       last_sign;
  logic [THREADS-1:0][3:0]  sign_count;
  logic [THREADS-1:0]       above;
  logic [THREADS-1:0]       shared;
  logic [THREADS-1:0]       dropped;
  logic [THREADS-1:0][30:0] largest;
  logic [THREADS-1:0][47:0] collect;
  logic [3:0]   kept_running;
  logic [3:0]   dropped_running;
  logic [3:0]   kept_total;
  logic [3:0]   dropped_left;

  // READ STAGE
  logic         read_active;
  instruction_t read_ins;
  logic [3:0]   read_thread;
  logic [9:0]   read_row;                  // one-hot copy of read_thread
  logic [31:0]  thread_a;
  logic [31:0]  thread_b;
  logic [31:0]  thread_c;
  logic [31:0]  thread_left;
  logic [31:0]  operand_a;
  logic [31:0]  operand_b;
  logic [31:0]  operand_c;
  logic [31:0]  low_choice;
  logic [31:0]  seed;
  logic [31:0]  a_source;
  logic [30:0]  read_largest;
  logic [30:0]  largest_final;
  logic [30:0]  result_magnitude;

  // FMA PIPELINE
  logic         issue_valid;
  logic [31:0]  issue_a;
  logic [31:0]  issue_b;
  logic [31:0]  issue_c;
  tag_t         issue_tag;
  tag_t         tag_pipe [4];
  logic [3:0]   tag_valid;
  logic         result_valid;
  logic [31:0]  result;
  tag_t         result_tag;

  // MEMORY PORTS
  logic [2:0]   queue_pending [3];         // {valid, to c, high half}, data comes with the last
  logic         store_pending_valid;
  logic         store_returning;
  logic [1:0]   store_pending_kind;        // 0 a, 1 c, 2 candidate word
  logic [1:0]   store_pending_word;
  logic         store_pending_high;
  logic         store_returning_high;
  logic [1:0]   store_returning_kind;
  logic [1:0]   store_returning_word;
  logic         load_valid;
  logic [2:0]   load_beat;
  logic [63:0]  load_data;
  logic [10:0][7:0] exponent;
  logic         bound_start;
  logic signed [7:0] bound;

  // CANDIDATE READS
  logic         serving;
  logic [1:0]   serve_issued;
  logic [6:0]   serve_base;

  // PERIOD
  // Reads start 7 cycles into an instruction, which can be in the next instruction's period, so a
  // delay line marks them. The late decode still holds the instruction then.
  logic       executing;
  logic [5:0] started;

  assign executing = phase != PHASE_IDLE && phase != PHASE_LOAD && phase != PHASE_DRAIN &&
                     phase != PHASE_HOLD && phase != PHASE_DONE;

  always_ff @(posedge clk) begin
    if (rst || flush)
      started <= '0;
    else
      started <= {started[4:0], executing && period == 4'd0};
  end

  // The instruction is decoded into a register, so it is valid from cycle 1 of its period on.
  always_ff @(posedge clk) begin
    ins <= decoded;
    if (decoded.wait_all)
      length <= 5'(decoded.threads) + 5'd5;
    else if (decoded.threads > 4'd6)
      length <= 5'(decoded.threads);
    else
      length <= 5'd6;
  end

  assign instruction_end = 5'(period) == length - 5'd1;

  // INSTRUCTION DECODE
  function automatic instruction_t blank(input logic [3:0] threads);
    instruction_t value;
    value = '0;
    value.threads = threads;
    value.a_select = A_THREAD;
    value.b_select = B_THREAD;
    value.c_select = C_ZERO;
    value.destination = TO_NONE;
    value.effect = EFFECT_NONE;
    return value;
  endfunction

  function automatic logic [6:0] beat_of(input int word);
    return 7'(1 + word / 2);
  endfunction

  // Sign count of the Sturm sequence at MID, steps 1..19.
  function automatic instruction_t count_step(input logic [5:0] count, input logic [3:0] threads,
                                              input effect_t last_effect);
    instruction_t value;
    logic [3:0] k;
    value = blank(threads);
    value.b_select = B_THREAD;
    value.b_index = MID;
    value.fetch_a = 1'b1;
    value.fetch_c = 1'b1;
    if (count == 6'd1) begin
      value.address_a = P9_ADDR;
      value.address_c = P9_ADDR;
      value.a_select = A_MEMORY;
      value.high_a = 1'b1;
      value.c_select = C_MEMORY;
      value.destination = TO_THREAD;
      value.destination_index = VALUE_B;
      value.effect = EFFECT_COUNT_FIRST;
    end else begin
      k = 4'(6'd10 - (count >> 1));
      if (!count[0]) begin
        value.address_a = STURM_BASE + 7'(k);
        value.address_c = STURM_BASE + 7'(k);
        value.a_select = A_MEMORY;
        value.c_select = C_MEMORY;
        value.high_c = 1'b1;
        value.destination = TO_THREAD;
        value.destination_index = QUOTIENT;
      end else begin
        value.fetch_a = 1'b0;
        value.fetch_c = 1'b0;
        value.a_select = A_THREAD;
        value.a_index = QUOTIENT;
        value.c_negate = 1'b1;
        value.destination = TO_THREAD;
        if (k[0]) begin
          value.b_index = VALUE_B;
          value.c_select = (k == 4'd9) ? C_SCALAR : C_THREAD;
          value.c_index = (k == 4'd9) ? LEAD : VALUE_A;
          value.destination_index = VALUE_A;
        end else begin
          value.b_index = VALUE_A;
          value.c_select = C_THREAD;
          value.c_index = VALUE_B;
          value.destination_index = VALUE_B;
        end
        value.effect = (k == 4'd1) ? last_effect : EFFECT_COUNT;
      end
    end
    return value;
  endfunction

  // Horner step of a polynomial in the queue, highest coefficient pair first.
  function automatic instruction_t horner_step(input logic [3:0] threads, input int first_word,
                                               input int degree, input int position,
                                               input logic [2:0] accumulator);
    instruction_t value;
    int word;
    value = blank(threads);
    value.b_index = MID;
    value.fetch_c = 1'b1;
    value.queue_c = 1'b1;
    word = first_word + degree - 1 - position;
    value.address_c = beat_of(word);
    value.high_c = word[0];
    value.c_select = C_MEMORY;
    value.destination = TO_THREAD;
    value.destination_index = accumulator;
    if (position == 0) begin
      value.fetch_a = 1'b1;
      value.queue_a = 1'b1;
      value.address_a = beat_of(first_word + degree);
      value.high_a = 1'(first_word + degree);
      value.a_select = A_MEMORY;
    end else begin
      value.a_index = accumulator;
    end
    return value;
  endfunction

  // Reciprocal of a thread word into RECIPROCAL, five steps.
  function automatic instruction_t reciprocal_step(input logic [3:0] threads, input int position,
                                                   input logic [2:0] source);
    instruction_t value;
    value = blank(threads);
    value.destination = TO_THREAD;
    case (position)
      0: begin
        value.a_index = source;
        value.a_seed = 1'b1;
        value.b_select = B_ONE;
        value.destination_index = RECIPROCAL;
      end
      1, 3: begin
        value.a_index = source;
        value.a_negate = 1'b1;
        value.b_index = RECIPROCAL;
        value.c_select = C_ONE;
        value.destination_index = ERROR;
      end
      default: begin
        value.a_index = RECIPROCAL;
        value.b_index = ERROR;
        value.c_select = C_THREAD;
        value.c_index = RECIPROCAL;
        value.destination_index = RECIPROCAL;
      end
    endcase
    return value;
  endfunction

  // E[j] = F(Xj, x, F(Yj, y, F(Zj, z, Wj))), then with CONVERT a scaled copy.
  function automatic instruction_t element_step(input logic [3:0] threads, input int element,
                                                input int part, input logic convert);
    instruction_t value;
    value = blank(threads);
    value.element = 4'(element);
    value.destination = TO_THREAD;
    value.destination_index = SUM;
    value.fetch_a = part != 3;
    value.queue_a = 1'b1;
    value.a_select = A_MEMORY;
    value.c_select = C_THREAD;
    value.c_index = SUM;
    case (part)
      0: begin
        value.address_a = beat_of(52 + element);
        value.high_a = 1'(52 + element);
        value.b_index = MID;
        value.fetch_c = 1'b1;
        value.queue_c = 1'b1;
        value.address_c = beat_of(61 + element);
        value.high_c = 1'(61 + element);
        value.c_select = C_MEMORY;
      end
      1: begin
        value.address_a = beat_of(43 + element);
        value.high_a = 1'(43 + element);
        value.b_index = VALUE_B;
      end
      2: begin
        value.address_a = beat_of(34 + element);
        value.high_a = 1'(34 + element);
        value.b_index = VALUE_A;
        if (!convert) begin
          value.destination = TO_NONE;
          value.effect = (element == 0) ? EFFECT_LARGEST_FIRST :
                         (element == 8) ? EFFECT_LARGEST_LAST : EFFECT_LARGEST;
        end
      end
      default: begin
        value.a_select = A_THREAD;
        value.a_index = SUM;
        value.b_index = RECIPROCAL;
        value.c_select = C_ZERO;
        value.destination = TO_NONE;
        value.effect = EFFECT_CONVERT;
      end
    endcase
    return value;
  endfunction

  always_comb begin
    logic [3:0] degree;
    logic [1:0] previous_word;
    logic [1:0] current_word;
    logic [1:0] new_word;
    int position;

    degree = 4'(5'd10 - loop);
    previous_word = rotation;
    current_word = (rotation == 2'd2) ? 2'd0 : rotation + 2'd1;
    new_word = (rotation == 2'd0) ? 2'd2 : rotation - 2'd1;
    position = 0;
    decoded = blank(roots);

    case (phase)
      PHASE_SLOPE: begin
        decoded = blank(4'd10);
        decoded.wait_all = 1'b1;
        decoded.a_index = 3'd1;
        decoded.b_select = B_INDEX;
        decoded.destination = TO_THREAD;
        decoded.destination_index = 3'd1;
        decoded.effect = EFFECT_PAIR_BY_THREAD;
        decoded.store_base = SLOPE_BASE;
        decoded.capture = 1'b1;
      end

      PHASE_BUILD: begin
        decoded = blank(4'd1);
        decoded.a_select = A_SCALAR;
        decoded.b_select = B_SCALAR;
        decoded.c_select = C_SCALAR;
        decoded.destination = TO_SCALAR;
        case (step)
          6'd0: begin
            decoded.a_index = LEAD;
            decoded.a_seed = 1'b1;
            decoded.check_lead = 1'b1;
            decoded.b_select = B_ONE;
            decoded.c_select = C_ZERO;
            decoded.destination_index = SCALAR_R;
          end
          6'd1, 6'd3: begin
            decoded.a_index = LEAD;
            decoded.a_negate = 1'b1;
            decoded.b_index = SCALAR_R;
            decoded.c_select = C_ONE;
            decoded.destination_index = SCALAR_E;
          end
          6'd2, 6'd4: begin
            decoded.a_index = SCALAR_R;
            decoded.b_index = SCALAR_E;
            decoded.c_index = SCALAR_R;
            decoded.destination_index = SCALAR_R;
          end
          6'd5: begin
            decoded.a_index = PRIOR_LEAD;
            decoded.b_index = SCALAR_R;
            decoded.c_select = C_ZERO;
            decoded.destination_index = QUOTIENT_A;
            decoded.effect = EFFECT_PAIR_LOW;
          end
          6'd6: begin
            decoded.a_index = QUOTIENT_A;
            decoded.a_negate = 1'b1;
            decoded.b_index = NEXT;
            decoded.c_index = PRIOR_NEXT;
            decoded.destination_index = SCALAR_E;
          end
          6'd7: begin
            decoded.a_index = SCALAR_E;
            decoded.b_index = SCALAR_R;
            decoded.c_select = C_ZERO;
            decoded.destination_index = QUOTIENT_B;
            decoded.effect = EFFECT_PAIR_STORE;
            decoded.store_base = STURM_BASE + 7'(loop);
          end
          6'd8: begin
            decoded = blank(degree);
            decoded.a_select = A_SCALAR;
            decoded.a_index = QUOTIENT_B;
            decoded.b_index = 3'(current_word);
            decoded.c_select = C_THREAD;
            decoded.c_index = 3'(previous_word);
            decoded.c_negate = 1'b1;
            decoded.destination = TO_THREAD;
            decoded.destination_index = 3'(new_word);
          end
          default: begin
            decoded = blank(degree);
            decoded.wait_all = loop != 5'd9;
            decoded.drain = loop == 5'd9;
            decoded.a_select = A_SCALAR;
            decoded.a_index = QUOTIENT_A;
            decoded.b_select = B_LEFT;
            decoded.b_index = 3'(current_word);
            decoded.c_select = C_THREAD;
            decoded.c_index = 3'(new_word);
            decoded.destination = TO_THREAD;
            decoded.destination_index = 3'(new_word);
            decoded.capture = 1'b1;
            if (loop == 5'd8) begin
              decoded.effect = EFFECT_PAIR_BY_THREAD;
              decoded.store_base = P9_ADDR;
            end
          end
        endcase
      end

      PHASE_INIT: begin
        if (step == 6'd0) begin
          decoded = blank(4'd2);
          decoded.a_select = A_HALF;
          decoded.b_select = B_SIGN;
          decoded.destination = TO_THREAD;
          decoded.destination_index = MID;
        end else begin
          decoded = count_step(step, 4'd2, EFFECT_COUNT_ENDS);
          decoded.drain = step == 6'd19;
        end
      end

      PHASE_LEVEL: begin
        if (step == 6'd0) begin
          decoded.a_select = A_HALF;
          decoded.b_select = B_ONE;
          decoded.c_select = C_LOW;
          decoded.destination = TO_THREAD;
          decoded.destination_index = MID;
          decoded.halve = 1'b1;
          decoded.start_low = loop == 5'd0;
        end else begin
          decoded = count_step(step, roots, EFFECT_COUNT_DECIDES);
        end
      end

      PHASE_START: begin
        decoded.a_select = A_HALF;
        decoded.b_select = B_ONE;
        decoded.c_select = C_LOW;
        decoded.destination = TO_THREAD;
        decoded.destination_index = MID;
        decoded.find_shared = 1'b1;
      end

      PHASE_NEWTON: begin
        position = int'(step);
        if (position < 10) begin
          decoded = horner_step(roots, 0, 10, position, VALUE_A);
        end else if (position < 19) begin
          decoded.b_index = MID;
          decoded.fetch_c = 1'b1;
          decoded.address_c = SLOPE_BASE + 7'((18 - position) / 2);
          decoded.high_c = 1'(18 - position);
          decoded.c_select = C_MEMORY;
          decoded.destination = TO_THREAD;
          decoded.destination_index = VALUE_B;
          decoded.a_index = VALUE_B;
          if (position == 10) begin
            decoded.fetch_a = 1'b1;
            decoded.address_a = SLOPE_BASE + 7'd4;
            decoded.high_a = 1'b1;
            decoded.a_select = A_MEMORY;
          end
        end else if (position < 24) begin
          decoded = reciprocal_step(roots, position - 19, VALUE_B);
        end else begin
          decoded.a_index = VALUE_A;
          decoded.a_negate = 1'b1;
          decoded.b_index = RECIPROCAL;
          decoded.c_select = C_THREAD;
          decoded.c_index = MID;
          decoded.destination = TO_THREAD;
          decoded.destination_index = MID;
        end
      end

      PHASE_COFACTOR: begin
        position = int'(step);
        if (position < 7) begin
          decoded = horner_step(roots, 11, 7, position, VALUE_A);
        end else if (position < 14) begin
          decoded = horner_step(roots, 19, 7, position - 7, VALUE_B);
        end else if (position < 20) begin
          decoded = horner_step(roots, 27, 6, position - 14, LOW);
          if (position == 19)
            decoded.effect = EFFECT_DROP_ZERO;
        end else if (position < 25) begin
          decoded = reciprocal_step(roots, position - 20, LOW);
        end else begin
          decoded.a_index = (position == 25) ? VALUE_A : VALUE_B;
          decoded.b_index = RECIPROCAL;
          decoded.destination = TO_THREAD;
          decoded.destination_index = (position == 25) ? VALUE_A : VALUE_B;
        end
      end

      PHASE_LARGEST: begin
        decoded = element_step(roots, int'(loop), int'(step), 1'b0);
      end

      PHASE_SCALE: begin
        decoded = reciprocal_step(roots, int'(step), LOW);
        if (step == 6'd0 || step == 6'd1 || step == 6'd3)
          decoded.a_select = A_LARGEST;
      end

      PHASE_CONVERT: begin
        decoded = element_step(roots, int'(loop), int'(step), 1'b1);
        decoded.drain = step == 6'd3 && loop == 5'd8;
      end

      default: begin
        decoded = blank(4'd1);
      end
    endcase
  end

  // NEXT PHASE
  always_comb begin
    following_phase = phase;
    case (phase)
      PHASE_SLOPE:    following_phase = PHASE_BUILD;
      PHASE_INIT:     following_phase = PHASE_LEVEL;
      PHASE_LEVEL:    following_phase = PHASE_START;
      PHASE_START:    following_phase = PHASE_NEWTON;
      PHASE_NEWTON:   following_phase = PHASE_COFACTOR;
      PHASE_COFACTOR: following_phase = PHASE_LARGEST;
      PHASE_LARGEST:  following_phase = PHASE_SCALE;
      PHASE_SCALE:    following_phase = PHASE_HOLD;
      PHASE_CONVERT:  following_phase = PHASE_DONE;
      default:        following_phase = phase;
    endcase
  end

  // SEQUENCER
  logic [5:0] last_step;
  logic [4:0] last_loop;
  logic       at_last_step;            // registered, valid from cycle 1 of an instruction
  logic       at_last_loop;

  always_ff @(posedge clk) begin
    at_last_step <= step == last_step;
    at_last_loop <= loop == last_loop;
  end
  logic       drained;
  logic       posted;
  logic [1:0] outstanding;
  logic       post_pointer;
  phase_t     drain_return;

  always_comb begin
    case (phase)
      PHASE_BUILD:    last_step = 6'd9;
      PHASE_INIT:     last_step = 6'd19;
      PHASE_LEVEL:    last_step = 6'd19;
      PHASE_NEWTON:   last_step = 6'd24;
      PHASE_COFACTOR: last_step = 6'd26;
      PHASE_LARGEST:  last_step = 6'd2;
      PHASE_SCALE:    last_step = 6'd4;
      PHASE_CONVERT:  last_step = 6'd3;
      default:        last_step = 6'd0;
    endcase
    case (phase)
      PHASE_BUILD:    last_loop = 5'd9;
      PHASE_LEVEL:    last_loop = 5'(DEPTH - 1);
      PHASE_NEWTON:   last_loop = 5'(NEWTON - 1);
      PHASE_LARGEST:  last_loop = 5'd8;
      PHASE_CONVERT:  last_loop = 5'd8;
      default:        last_loop = 5'd0;
    endcase
  end

  logic bad_lead;
  assign bad_lead = scalar[LEAD][30:23] == 8'd0 || scalar[LEAD][30:23] == 8'hFF;

  assign drained = started == '0 && !read_active && !issue_valid && tag_valid == '0 && !result_valid;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      phase <= PHASE_IDLE;
      step <= '0;
      loop <= '0;
      rotation <= '0;
      period <= '0;
      roots <= '0;
      popped <= 1'b0;
      cycles <= '0;
      drain_return <= PHASE_IDLE;
      bound_start <= 1'b0;
    end else begin
      bound_start <= phase == PHASE_LOAD && period == 4'd10;
      if (phase != PHASE_IDLE && phase != PHASE_HOLD && phase != PHASE_DONE)
        cycles <= cycles + 16'd1;
      case (phase)
        PHASE_IDLE: begin
          period <= '0;
          popped <= 1'b0;
          roots <= '0;
          if (sq_avail) begin
            phase <= PHASE_LOAD;
            cycles <= 16'd1;
          end
        end

        PHASE_LOAD: begin
          period <= period + 4'd1;
          if (period == 4'd10) begin
            phase <= PHASE_SLOPE;
            period <= '0;
          end
        end

        PHASE_DRAIN: begin
          if (drained) begin
            step <= '0;
            loop <= '0;
            period <= '0;
            if (drain_return == PHASE_INIT && (cut || bad_lead)) begin
              phase <= PHASE_DONE;
            end else if (drain_return == PHASE_LEVEL && count_low <= count_high) begin
              phase <= PHASE_DONE;
            end else begin
              phase <= drain_return;
              if (drain_return == PHASE_LEVEL)
                roots <= count_low - count_high;
            end
          end
        end

        PHASE_HOLD: begin
          if (outstanding != 2'd2)
            phase <= PHASE_CONVERT;
        end

        PHASE_DONE: begin
          if (!popped) begin
            popped <= 1'b1;
          end
          if (posted && dropped_left == '0)
            phase <= PHASE_IDLE;
        end

        default: begin
          period <= period + 4'd1;
          if (instruction_end) begin
            period <= '0;
            if (at_last_step && at_last_loop) begin
              step <= '0;
              loop <= '0;
              rotation <= '0;
              if (phase == PHASE_SLOPE)
                loop <= 5'd1;
              if (ins.drain) begin
                phase <= PHASE_DRAIN;
                drain_return <= (phase == PHASE_BUILD) ? PHASE_INIT :
                                (phase == PHASE_INIT) ? PHASE_LEVEL : PHASE_DONE;
              end else begin
                phase <= following_phase;
              end
            end else if (at_last_step) begin
              step <= '0;
              loop <= loop + 5'd1;
              rotation <= (rotation == 2'd2) ? 2'd0 : rotation + 2'd1;
            end else begin
              step <= step + 6'd1;
            end
          end
        end
      endcase
    end
  end

  // POSTS
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      post_valid <= 1'b0;
      posted <= 1'b0;
      outstanding <= '0;
      post_pointer <= 1'b0;
      post_count <= '0;
      sq_pop <= 1'b0;
      dropped_left <= '0;
      dropped_pulse <= 1'b0;
      last_solve_cycles <= '0;
    end else begin
      sq_pop <= phase == PHASE_DONE && !popped;
      dropped_pulse <= dropped_left != '0 && phase == PHASE_DONE;
      if (dropped_left != '0 && phase == PHASE_DONE)
        dropped_left <= dropped_left - 4'd1;
      if (phase == PHASE_DONE && !popped) begin
        post_count <= (cut || roots == '0) ? 4'd0 : kept_total;
        dropped_left <= (cut || roots == '0) ? 4'd0 : dropped_running;
        posted <= 1'b0;
      end
      if (phase == PHASE_DONE && popped && !posted && !post_valid && outstanding != 2'd2) begin
        post_valid <= 1'b1;
        last_solve_cycles <= cycles;
      end
      if (post_valid && post_ready) begin
        post_valid <= 1'b0;
        posted <= 1'b1;
        post_pointer <= !post_pointer;
      end
      case ({post_valid && post_ready, post_release})
        2'b10:   outstanding <= outstanding + 2'd1;
        2'b01:   outstanding <= outstanding - 2'd1;
        default: outstanding <= outstanding;
      endcase
      if (phase == PHASE_IDLE)
        posted <= 1'b0;
    end
  end

  assign post_buffer = post_pointer;

  // READ STAGE
  solver_threads u_threads (
    .clk         (clk),
    .read_row    (read_row),
    .read_a      (read_ins.a_index),
    .read_b      (read_ins.b_index),
    .read_c      (read_ins.c_select == C_LOW ? LOW : read_ins.c_index),
    .read_left   (read_ins.find_shared ? LOW : read_ins.b_index),
    .data_a      (thread_a),
    .data_b      (thread_b),
    .data_c      (thread_c),
    .data_left   (thread_left),
    .write_en    (result_valid && result_tag.destination == TO_THREAD),
    .write_thread(result_tag.thread),
    .write_index (result_tag.destination_index),
    .write_data  (result),
    .low_en      (read_active && read_ins.c_select == C_LOW && ((above & read_row) != '0 || read_ins.start_low)),
    .low_thread  (read_thread),
    .low_data    (low_choice),
    .load_en     (load_valid),
    .load_beat   (load_beat),
    .load_data   (load_data)
  );

  always_comb begin
    read_largest = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (read_row[thread])
        read_largest = largest[thread];
    end
  end

  always_comb begin
    a_source = thread_a;
    case (read_ins.a_select)
      A_SCALAR: a_source = scalar[read_ins.a_index];
      A_MEMORY: a_source = memory_a;
      A_HALF:   a_source = half;
      A_LARGEST: a_source = {1'b0, read_largest};
      default:  a_source = thread_a;
    endcase
  end

  solver_seed u_seed (
    .x    (a_source),
    .seed (seed)
  );

  always_comb begin
    operand_a = read_ins.a_seed ? seed : a_source;
    operand_a[31] = operand_a[31] ^ read_ins.a_negate;

    case (read_ins.b_select)
      B_LEFT:   operand_b = thread_left;
      B_SCALAR: operand_b = scalar[read_ins.b_index];
      B_ONE:    operand_b = ONE;
      B_INDEX:  operand_b = index_value(read_thread + 4'd1);
      B_SIGN:   operand_b = {read_thread == '0, ONE[30:0]};
      default:  operand_b = thread_b;
    endcase

    if (read_ins.start_low)
      low_choice = {1'b1, half[30:0]};
    else if ((above & read_row) != '0)
      low_choice = thread_b;
    else
      low_choice = thread_c;
    case (read_ins.c_select)
      C_THREAD: operand_c = thread_c;
      C_SCALAR: operand_c = scalar[read_ins.c_index];
      C_MEMORY: operand_c = memory_c;
      C_ONE:    operand_c = ONE;
      C_LOW:    operand_c = low_choice;
      default:  operand_c = NEGATIVE_ZERO;
    endcase
    operand_c[31] = operand_c[31] ^ read_ins.c_negate;
  end

  function automatic logic [31:0] index_value(input logic [3:0] value);
    case (value)
      4'd1:    return 32'h3F80_0000;
      4'd2:    return 32'h4000_0000;
      4'd3:    return 32'h4040_0000;
      4'd4:    return 32'h4080_0000;
      4'd5:    return 32'h40A0_0000;
      4'd6:    return 32'h40C0_0000;
      4'd7:    return 32'h40E0_0000;
      4'd8:    return 32'h4100_0000;
      4'd9:    return 32'h4110_0000;
      default: return 32'h4120_0000;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_active <= 1'b0;
      read_thread <= '0;
      read_row <= '0;
      read_ins <= blank(4'd1);
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= read_active;
      if (started[5]) begin
        read_active <= 1'b1;
        read_thread <= '0;
        read_row <= 10'd1;
        read_ins <= ins;
        if (ins.c_select == C_LOW)
          read_ins.b_index <= MID;
      end else if (read_active) begin
        read_thread <= read_thread + 4'd1;
        read_row <= read_row << 1;
        if (read_thread == read_ins.threads - 4'd1)
          read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_a <= operand_a;
    issue_b <= operand_b;
    issue_c <= operand_c;
    issue_tag.thread <= read_thread;
    issue_tag.last <= read_thread == read_ins.threads - 4'd1;
    issue_tag.second_last <= read_thread == read_ins.threads - 4'd2;
    issue_tag.product_sign <= operand_a[31] ^ operand_b[31];
    issue_tag.destination <= read_ins.destination;
    issue_tag.destination_index <= read_ins.destination_index;
    issue_tag.effect <= read_ins.effect;
    issue_tag.capture <= read_ins.capture;
    issue_tag.store_base <= read_ins.store_base;
    issue_tag.element <= read_ins.element;
  end

  // FMA
  fp_fma u_fma (
    .clk      (clk),
    .rst      (rst || flush),
    .in_valid (issue_valid),
    .a        (issue_a),
    .b        (issue_b),
    .c        (issue_c),
    .out_valid(result_valid),
    .y        (result)
  );

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue_valid};
    end
    tag_pipe[0] <= issue_tag;
    tag_pipe[1] <= tag_pipe[0];
    tag_pipe[2] <= tag_pipe[1];
    tag_pipe[3] <= tag_pipe[2];
  end

  assign result_tag = tag_pipe[3];

  // WRITEBACK
  logic        result_sign;
  logic        result_nonzero;
  logic        base_sign;
  logic [3:0]  base_count;
  logic [3:0]  final_count;
  logic        final_sign;
  logic [15:0] converted;
  logic [3:0]  kept_before;
  logic [6:0]  address_before;
  logic [6:0]  address_running;            // next candidate in the buffer
  logic [3:0]  dropped_before;
  logic        result_kept;
  logic        result_last_sign;
  logic [3:0]  result_sign_count;
  logic [30:0] result_largest;
  logic        result_shared;
  logic        result_dropped;
  logic [47:0] result_collect;
  logic signed [5:0] below;                 // roots at or below the mid-point, from the count

  solver_q14 u_q14 (
    .x (result),
    .q (converted)
  );

  // Thread state of the result
  always_comb begin
    result_last_sign = 1'b0;
    result_sign_count = '0;
    result_largest = '0;
    result_shared = 1'b0;
    result_dropped = 1'b0;
    result_collect = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (result_tag.thread == 4'(thread)) begin
        result_last_sign = last_sign[thread];
        result_sign_count = sign_count[thread];
        result_largest = largest[thread];
        result_shared = shared[thread];
        result_dropped = dropped[thread];
        result_collect = collect[thread];
      end
    end
  end

  always_comb begin
    result_nonzero = result[30:23] != 8'd0;
    result_sign = result[30:23] == 8'hFF ? result_tag.product_sign : result[31];
    base_sign = result_tag.effect == EFFECT_COUNT_FIRST ? scalar[LEAD][31] : result_last_sign;
    base_count = result_tag.effect == EFFECT_COUNT_FIRST ? 4'd0 : result_sign_count;
    final_count = base_count + 4'(result_nonzero && result_sign != base_sign);
    final_sign = result_nonzero ? result_sign : base_sign;
    below = $signed({2'b00, count_low}) - $signed({2'b00, final_count});
    result_magnitude = result_nonzero ? result[30:0] : '0;
    largest_final = result_magnitude > result_largest ? result_magnitude : result_largest;
    kept_before = result_tag.thread == '0 ? 4'd0 : kept_running;
    address_before = result_tag.thread == '0 ? {1'b0, post_pointer, 5'd0} : address_running;
    dropped_before = result_tag.thread == '0 ? 4'd0 : dropped_running;
    result_kept = !result_shared && !result_dropped;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      kept_running <= '0;
      address_running <= '0;
      dropped_running <= '0;
      kept_total <= '0;
      cut <= 1'b0;
      above <= '0;
      dropped <= '0;
      shared <= '0;
    end else begin
      if (phase == PHASE_LOAD && period == 4'd0) begin
        cut <= 1'b0;
        above <= '0;
        dropped <= '0;
        shared <= '0;
      end
      if (load_valid && load_beat == 3'd6 && (load_data[30:23] == 8'd0 || load_data[30:23] == 8'hFF))
        cut <= 1'b1;
      if (read_active && read_ins.check_lead &&
          (scalar[LEAD][30:23] == 8'd0 || scalar[LEAD][30:23] == 8'hFF))
        cut <= 1'b1;
      if (phase == PHASE_DRAIN && drained && drain_return == PHASE_INIT &&
          (scalar[LEAD][30:23] == 8'd0 || scalar[LEAD][30:23] == 8'hFF))
        cut <= 1'b1;
      if (read_active && read_ins.find_shared)
        shared[read_thread] <= read_thread != '0 && low_choice == thread_left;

      if (result_valid) begin
        case (result_tag.effect)
          EFFECT_COUNT_DECIDES:
            above[result_tag.thread] <= below < $signed({2'b00, result_tag.thread}) + 6'sd1;
          EFFECT_DROP_ZERO:
            if (!result_nonzero)
              dropped[result_tag.thread] <= 1'b1;
          EFFECT_LARGEST_LAST:
            if (largest_final[30:23] == 8'd0 || largest_final[30:23] == 8'hFF)
              dropped[result_tag.thread] <= 1'b1;
          EFFECT_CONVERT: begin
            kept_running <= kept_before + 4'(result_kept);
            address_running <= address_before + (result_kept ? 7'd3 : 7'd0);
            dropped_running <= dropped_before + 4'(!result_shared && result_dropped);
            if (result_tag.last)
              kept_total <= kept_before + 4'(result_kept);
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      if (result_tag.destination == TO_SCALAR)
        scalar[result_tag.destination_index] <= result;
      if (result_tag.capture && result_tag.last) begin
        scalar[PRIOR_LEAD] <= scalar[LEAD];
        scalar[LEAD] <= result;
      end
      if (result_tag.capture && result_tag.second_last) begin
        scalar[PRIOR_NEXT] <= scalar[NEXT];
        scalar[NEXT] <= result;
      end
      case (result_tag.effect)
        EFFECT_PAIR_BY_THREAD:
          if (!result_tag.thread[0])
            pair <= result;
        EFFECT_PAIR_LOW:
          pair <= result;
        EFFECT_COUNT_FIRST, EFFECT_COUNT: begin
          sign_count[result_tag.thread] <= final_count;
          last_sign[result_tag.thread] <= final_sign;
        end
        EFFECT_COUNT_ENDS: begin
          if (result_tag.thread == '0)
            count_low <= final_count;
          else
            count_high <= final_count;
        end
        EFFECT_LARGEST_FIRST:
          largest[result_tag.thread] <= result_magnitude;
        EFFECT_LARGEST, EFFECT_LARGEST_LAST:
          largest[result_tag.thread] <= largest_final;
        EFFECT_CONVERT:
          case (result_tag.element)
            4'd0, 4'd4: collect[result_tag.thread][15:0] <= converted;
            4'd1, 4'd5: collect[result_tag.thread][31:16] <= converted;
            4'd2, 4'd6: collect[result_tag.thread][47:32] <= converted;
            default: begin
            end
          endcase
        default: begin
        end
      endcase
    end
    if (phase == PHASE_LOAD && load_valid && load_beat == 3'd6)
      scalar[LEAD] <= load_data[31:0];
    if (phase == PHASE_LOAD && load_valid && load_beat == 3'd5)
      scalar[NEXT] <= load_data[63:32];
    if (phase == PHASE_INIT)
      half <= {1'b0, 8'(8'sd127 + bound), 23'd0};
    else if (read_active && read_ins.halve && read_thread == read_ins.threads - 4'd1)
      half <= {1'b0, half[30:23] - 8'd1, 23'd0};
  end

  // MEMORY REQUESTS
  // Writes from results and fetches never meet, because no instruction that fetches from the store
  // runs while results are being written to it. Candidate reads take the cycles left over.
  logic        write_request;
  logic [6:0]  write_address;
  logic [47:0] write_low;
  logic        write_valid;              // registered write, one cycle behind the result
  logic        write_convert;
  logic        write_short;              // last word of a candidate
  logic [6:0]  write_stage_address;
  logic [31:0] write_result;
  logic [15:0] write_converted;
  logic [47:0] write_stage_low;
  logic [63:0] write_data;
  logic        fetch_store;
  logic [6:0]  fetch_address;
  logic        fetch_to_c;
  logic        fetch_queue;
  logic        fetch_high;
  logic [6:0]  fetch_beat;
  logic        slot_valid;
  logic        slot_queue;
  logic        slot_to_c;
  logic        slot_high;
  logic [6:0]  slot_address;
  logic        write_slot;               // a result may be written to the store next cycle

  always_comb begin
    write_request = 1'b0;
    write_address = result_tag.store_base;
    write_low = {16'd0, pair};
    if (result_valid) begin
      case (result_tag.effect)
        EFFECT_PAIR_BY_THREAD: begin
          write_request = result_tag.thread[0];
          write_address = result_tag.store_base + 7'(result_tag.thread[3:1]);
        end
        EFFECT_PAIR_STORE:
          write_request = 1'b1;
        EFFECT_CONVERT: begin
          write_request = result_kept && (result_tag.element == 4'd3 || result_tag.element == 4'd7 ||
                                          result_tag.element == 4'd8);
          write_address = address_before + 7'(result_tag.element == 4'd7) +
                          7'(result_tag.element == 4'd8) * 7'd2;
          write_low = result_collect;
        end
        default: begin
        end
      endcase
    end

    fetch_store = slot_valid && !slot_queue;
    fetch_queue = slot_valid && slot_queue;
    fetch_to_c = slot_to_c;
    fetch_high = slot_high;
    fetch_address = slot_address;
    fetch_beat = slot_address;
    if (phase == PHASE_LOAD && period < 4'd6) begin
      fetch_queue = 1'b1;
      fetch_beat = 7'(period) + 7'd1;
    end
  end

  // RESET SEEN
  // From a random start state the checks would fail before any register has been reset, so they start one edge
  // after the first edge that samples rst. Synthesis leaves this block out, since only assertions read the flag.
  bit reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst);
    @(posedge clk);
    reset_seen = 1'b1;
  end

  // A fetch that met a write would be lost, so the bench stops on it.
  always_ff @(posedge clk) begin
    if (!rst && reset_seen)
      assert (!(write_valid && fetch_store)) else $error("store fetch and write in one cycle");
  end

  // Own fetch before each operand read
  // A stray answer between instructions, such as one from a slot left over by a flush, is harmless because every
  // instruction that reads memory_a or memory_c fetched it itself, and that answer lands before started[5] copies it.
  logic answer_a;
  logic answer_c;
  logic fetched_a;
  logic fetched_c;

  assign answer_a = (queue_pending[2][2] && phase != PHASE_LOAD && !queue_pending[2][1])
                    || (store_returning && store_returning_kind == 2'd0);
  assign answer_c = (queue_pending[2][2] && phase != PHASE_LOAD && queue_pending[2][1])
                    || (store_returning && store_returning_kind == 2'd1);

  always_ff @(posedge clk) begin
    if (rst || flush || (executing && period == 4'd0)) begin
      fetched_a <= 1'b0;
      fetched_c <= 1'b0;
    end else begin
      fetched_a <= fetched_a || answer_a;
      fetched_c <= fetched_c || answer_c;
    end
  end

  operand_own_fetch: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    started[5] |-> (ins.a_select != A_MEMORY || fetched_a) && (ins.c_select != C_MEMORY || fetched_c))
    else $error("operand register read before its own fetch wrote it");

  // Buffer wait after a post
  // The scorer frees the older candidate buffer at most 17 cycles after it takes a post, so the wait for a free
  // buffer never binds in the block as long as the solver wants the next buffer later than that. The unit bench
  // holds buffers for longer on purpose, so the wait itself is not checked here.
  logic       buffer_wanted;
  logic [4:0] since_post;

  assign buffer_wanted = phase == PHASE_HOLD || (phase == PHASE_DONE && popped && !posted && !post_valid);

  always_ff @(posedge clk) begin
    if (rst || flush)
      since_post <= '1;
    else if (post_valid && post_ready)
      since_post <= '0;
    else if (since_post != '1)
      since_post <= since_post + 5'd1;
  end

  buffer_wanted_late: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    buffer_wanted |-> since_post >= 5'd17)
    else $error("candidate buffer wanted within 17 cycles of a post");

  // STORE WRITES
  // Results go through one register before the store, which keeps the Q1.14 rounding in its own cycle.
  always_ff @(posedge clk) begin
    if (rst || flush)
      write_valid <= 1'b0;
    else
      write_valid <= write_request;
    write_convert <= result_tag.effect == EFFECT_CONVERT;
    write_short <= result_tag.element == 4'd8;
    write_stage_address <= write_address;
    write_result <= result;
    write_converted <= converted;
    write_stage_low <= write_low;
  end

  always_comb begin
    if (!write_convert)
      write_data = {write_result, write_stage_low[31:0]};
    else if (write_short)
      write_data = {48'd0, write_converted};
    else
      write_data = {write_converted, write_stage_low};
  end

  // FETCH SLOTS
  // Fetches are decided a cycle ahead into registers: operand a from the decode in cycle 0, operand c
  // from the registered instruction in cycle 1. Candidate reads also stay clear of the cycles in which
  // a result may be written to the store, known a cycle ahead from the FMA tags.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      slot_valid <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      slot_valid <= 1'b0;
      slot_to_c <= 1'b0;
      if (executing && period == 4'd0 && decoded.fetch_a) begin
        slot_valid <= 1'b1;
        slot_queue <= decoded.queue_a;
        slot_high <= decoded.high_a;
        slot_address <= decoded.address_a;
      end
      if (executing && period == 4'd1 && ins.fetch_c) begin
        slot_valid <= 1'b1;
        slot_queue <= ins.queue_c;
        slot_to_c <= 1'b1;
        slot_high <= ins.high_c;
        slot_address <= ins.address_c;
      end
      write_slot <= result_valid && (result_tag.effect == EFFECT_PAIR_STORE ||
                                     (result_tag.effect == EFFECT_PAIR_BY_THREAD && result_tag.thread[0]) ||
                                     (result_tag.effect == EFFECT_CONVERT &&
                                      (result_tag.element == 4'd3 || result_tag.element == 4'd7 ||
                                       result_tag.element == 4'd8)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sq_rd_en <= 1'b0;
      store_ce <= 1'b0;
      store_we <= 1'b0;
      queue_pending[0] <= '0;
      queue_pending[1] <= '0;
      queue_pending[2] <= '0;
      store_pending_valid <= 1'b0;
      store_returning <= 1'b0;
      load_valid <= 1'b0;
      serving <= 1'b0;
      serve_issued <= '0;
      cand_rd_valid <= 1'b0;
    end else begin
      sq_rd_en <= fetch_queue;
      sq_rd_beat <= fetch_beat[5:0];
      queue_pending[0] <= {fetch_queue, fetch_to_c, fetch_high};
      queue_pending[1] <= queue_pending[0];
      queue_pending[2] <= queue_pending[1];
      load_valid <= 1'b0;
      if (queue_pending[2][2]) begin
        if (phase == PHASE_LOAD) begin
          load_valid <= 1'b1;
          load_data <= sq_rd_data;
          load_beat <= 3'(period - 4'd2);
        end else if (queue_pending[2][1]) begin
          memory_next_c <= queue_pending[2][0] ? sq_rd_data[63:32] : sq_rd_data[31:0];
        end else begin
          memory_next_a <= queue_pending[2][0] ? sq_rd_data[63:32] : sq_rd_data[31:0];
        end
      end

      store_ce <= 1'b0;
      store_we <= 1'b0;
      store_pending_valid <= 1'b0;
      store_returning <= store_pending_valid;
      store_returning_kind <= store_pending_kind;
      store_returning_word <= store_pending_word;
      store_returning_high <= store_pending_high;
      cand_rd_valid <= 1'b0;
      if (write_valid) begin
        store_ce <= 1'b1;
        store_we <= 1'b1;
        store_addr <= write_stage_address;
        store_wdata <= write_data;
      end else if (fetch_store) begin
        store_ce <= 1'b1;
        store_addr <= fetch_address;
        store_pending_valid <= 1'b1;
        store_pending_kind <= {1'b0, fetch_to_c};
        store_pending_high <= fetch_high;
      end else if (serving && serve_issued != 2'd3 && !write_slot) begin
        store_ce <= 1'b1;
        store_addr <= serve_base + 7'(serve_issued);
        store_pending_valid <= 1'b1;
        store_pending_kind <= 2'd2;
        store_pending_word <= serve_issued;
        serve_issued <= serve_issued + 2'd1;
      end

      if (store_returning) begin
        case (store_returning_kind)
          2'd0:    memory_next_a <= store_returning_high ? store_rdata[63:32] : store_rdata[31:0];
          2'd1:    memory_next_c <= store_returning_high ? store_rdata[63:32] : store_rdata[31:0];
          default: begin
            case (store_returning_word)
              2'd0:    cand_rd_data[63:0] <= store_rdata;
              2'd1:    cand_rd_data[127:64] <= store_rdata;
              default: cand_rd_data[143:128] <= store_rdata[15:0];
            endcase
            if (store_returning_word == 2'd2) begin
              cand_rd_valid <= 1'b1;
              serving <= 1'b0;
            end
          end
        endcase
      end

      if (cand_rd_req && !serving && !cand_rd_valid) begin
        serving <= 1'b1;
        serve_issued <= '0;
        serve_base <= {1'b0, cand_rd_buffer, 5'd0} + 7'(cand_rd_index) * 7'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (started[5]) begin
      memory_a <= memory_next_a;
      memory_c <= memory_next_c;
    end
  end

  // SAMPLE LOAD
  always_ff @(posedge clk) begin
    if (load_valid) begin
      for (int half_word = 0; half_word < 2; half_word++) begin
        for (int index = 0; index < 11; index++) begin
          if (index == 2 * int'(load_beat) - 2 + half_word)
            exponent[index] <= load_data[32 * half_word + 23 +: 8];
        end
      end
    end
  end

  solver_bound u_bound (
    .clk      (clk),
    .rst      (rst),
    .start    (bound_start),
    .exponent (exponent),
    .bound    (bound)
  );

  assign active = phase != PHASE_IDLE || started != '0 || read_active || issue_valid || tag_valid != '0 || result_valid ||
                  serving || cand_rd_valid || cand_rd_req || post_valid || dropped_left != '0 ||
                  sq_pop || write_valid || store_pending_valid || store_returning || queue_pending[0][2] ||
                  queue_pending[1][2] || queue_pending[2][2] || outstanding != '0;

endmodule
