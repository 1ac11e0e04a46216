// IEEE 1149.1 TAP with IDCODE, BYPASS and the MBIST data register
//
// The controller, instruction and data registers run on tck, and trst_n
// resets all of them asynchronously so that the TAP is quiet even with tck
// stopped. The MBIST register's update bit is the run bit for kecc_mbist, and
// its capture reads the sequencer's result through two-flop synchronizers.

module kecc_tap #(
  parameter logic [31:0] IDCODE_VALUE = 32'h04B4_5001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST, run to the core and result from it
  output logic        mbist_run,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [10:0] mbist_fail
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] idcode_shift;
  logic [15:0] mbist_shift;
  logic        bypass_shift;
  logic [13:0] status_sync;
  logic        done_late;
  logic        done_capture;
  logic        dr_out;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  // The capture value ends in 01 as the standard requires
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0000;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Result from the core
  kecc_sync #(.WIDTH(14)) u_status_sync (
    .clk (tck),
    .d   ({mbist_fail, mbist_pass, mbist_done, mbist_running}),
    .q   (status_sync)
  );

  // Done qualifier
  // The status bits resolve in their synchronizers independently, so done is
  // taken one tck cycle late. A capture then never reads done without pass or
  // fail, and done still falls at once when a new run clears the result.
  always_ff @(posedge tck) begin
    done_late <= status_sync[1];
  end

  assign done_capture = status_sync[1] && done_late;

  // Data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= '0;
      mbist_shift <= '0;
      bypass_shift <= 1'b0;
      mbist_run <= 1'b0;
    end else begin
      if (state == CAPTURE_DR) begin
        idcode_shift <= IDCODE_VALUE;
        mbist_shift <= {status_sync[13:2], done_capture, status_sync[0], 1'b0, mbist_run};
        bypass_shift <= 1'b0;
      end else if (state == SHIFT_DR) begin
        if (ir == IR_IDCODE) begin
          idcode_shift <= {tdi, idcode_shift[31:1]};
        end else if (ir == IR_MBIST) begin
          mbist_shift <= {tdi, mbist_shift[15:1]};
        end else begin
          bypass_shift <= tdi;
        end
      end
      if (state == TEST_LOGIC_RESET) begin
        mbist_run <= 1'b0;
      end else if (state == UPDATE_DR && ir == IR_MBIST) begin
        mbist_run <= mbist_shift[0];
      end
    end
  end

  always_comb begin
    if (ir == IR_IDCODE) begin
      dr_out = idcode_shift[0];
    end else if (ir == IR_MBIST) begin
      dr_out = mbist_shift[0];
    end else begin
      dr_out = bypass_shift;
    end
  end

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
