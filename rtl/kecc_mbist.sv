// March C- sequencer for all eleven memories
//
// A rising edge of the TAP's run bit, seen through a synchronizer, asks the
// line buffer for the memories and, once granted, walks March C- over
// addresses 0 to 255 on every wrapper at once. The wrappers compare the words
// they read, and at the end we keep their sticky fail bits as the result.
// The run bit falling stops a walk at once and hands the memories back.

module kecc_mbist (
  input  logic        clk,
  input  logic        rst_sync_n,

  // TAP run bit, tck domain
  input  logic        tap_run,

  // line buffer
  output logic        mbist_req,
  input  logic        mbist_grant,
  output logic        mbist_start,

  // BIST bus to every wrapper
  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_value,
  output logic        bist_compare,
  output logic        bist_clear,
  input  logic [10:0] bist_fail,

  // result, read by the TAP through synchronizers
  output logic        mbist_running,
  output logic        mbist_done,
  output logic        mbist_pass,
  output logic [10:0] mbist_fail
);

  typedef enum logic [1:0] {
    M_IDLE,
    M_REQUEST,
    M_MARCH,
    M_DRAIN
  } mbist_state_t;

  mbist_state_t state;
  logic         run_sync;
  logic         run_previous;
  logic         run_rise;
  logic [2:0]   element;
  logic [7:0]   address;
  logic         second_op;
  logic         has_read;
  logic         has_write;
  logic         descending;
  logic         read_value;
  logic         write_value;
  logic         op_is_write;
  logic         last_op;
  logic         last_address;
  logic [1:0]   drain_count;

  kecc_sync #(.WIDTH(1)) u_run_sync (
    .clk (clk),
    .d   (tap_run),
    .q   (run_sync)
  );

  // Start edge
  // run_previous resets to 1, so a run bit that is already high when the
  // core leaves reset starts nothing until it has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      run_previous <= 1'b1;
    end else begin
      run_previous <= run_sync;
    end
  end

  assign run_rise = run_sync && !run_previous;

  // March C- elements
  // 0 up (w0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0), 5 up (r0)
  always_comb begin
    has_read = (element != 3'd0);
    has_write = (element != 3'd5);
    descending = (element == 3'd3) || (element == 3'd4);
    read_value = (element == 3'd2) || (element == 3'd4);
    write_value = (element == 3'd1) || (element == 3'd3);
  end

  assign op_is_write = !has_read || second_op;
  assign last_op = !(has_read && has_write) || second_op;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= M_IDLE;
      mbist_req <= 1'b0;
      mbist_start <= 1'b0;
      bist_sel <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      mbist_start <= 1'b0;
      if (state != M_IDLE && !run_sync) begin
        state <= M_IDLE;
        mbist_req <= 1'b0;
        bist_sel <= 1'b0;
      end else begin
        case (state)
          M_IDLE: begin
            if (run_rise) begin
              mbist_req <= 1'b1;
              mbist_start <= 1'b1;
              state <= M_REQUEST;
            end
          end

          M_REQUEST: begin
            if (mbist_grant) begin
              bist_sel <= 1'b1;
              element <= 3'd0;
              address <= 8'd0;
              second_op <= 1'b0;
              state <= M_MARCH;
            end
          end

          M_MARCH: begin
            if (!last_op) begin
              second_op <= 1'b1;
            end else begin
              second_op <= 1'b0;
              if (!last_address) begin
                address <= descending ? address - 8'd1 : address + 8'd1;
              end else if (element == 3'd5) begin
                drain_count <= 2'd0;
                state <= M_DRAIN;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              end
            end
          end

          // The last compare reaches bist_fail two edges after its read
          default: begin
            drain_count <= drain_count + 2'd1;
            if (drain_count == 2'd2) begin
              mbist_req <= 1'b0;
              bist_sel <= 1'b0;
              state <= M_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Memory operations
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_value <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      bist_ce <= (state == M_MARCH) && run_sync;
      bist_we <= op_is_write;
      bist_addr <= address;
      bist_value <= op_is_write ? write_value : read_value;
      bist_compare <= (state == M_MARCH) && run_sync && !op_is_write;
    end
  end

  // Held high through reset, since the wrappers' fail flops have no reset
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_clear <= 1'b1;
    end else begin
      bist_clear <= (state == M_REQUEST) && mbist_grant;
    end
  end

  // Result
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mbist_running <= 1'b0;
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
      mbist_fail <= '0;
    end else begin
      if (state == M_IDLE && run_rise) begin
        mbist_running <= 1'b1;
        mbist_done <= 1'b0;
        mbist_pass <= 1'b0;
        mbist_fail <= '0;
      end else if (state != M_IDLE && !run_sync) begin
        mbist_running <= 1'b0;
      end else if (state == M_DRAIN && drain_count == 2'd2) begin
        mbist_running <= 1'b0;
        mbist_done <= 1'b1;
        mbist_pass <= (bist_fail == 11'd0);
        mbist_fail <= bist_fail;
      end
    end
  end

endmodule
