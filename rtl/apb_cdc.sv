// ===========================================================================
// apb_cdc.sv : APB3 slave and crossing to the core clock
// ===========================================================================

module apb_cdc (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  output logic        core_req,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  // The request word is loaded before the request flop rises and held for at
  // least a pclk cycle after it falls, so the core reads it without a
  // synchronizer. The response word is loaded with the acknowledge and held
  // until the request falls.
  logic        request_pclk;
  logic        acknowledge_clk;
  logic [31:0] response_data;
  logic        response_error;

  // ===========================================================================
  // APB side (pclk)
  // ===========================================================================

  logic preset_n_sync;
  logic acknowledge_pclk;
  logic core_alive;

  reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (preset_n_sync)
  );

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_clk),
    .q   (acknowledge_pclk)
  );

  sync_2ff #(.WIDTH(1)) u_alive_sync (
    .clk (pclk),
    .d   (rst_n),
    .q   (core_alive)
  );

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_START,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t apb_state;
  logic [1:0] dead_count;
  logic       core_dead;
  logic       start_request;
  logic       answer;
  logic       reset_error;

  // The core counts as in reset only after four pclk cycles of rst_n low
  // through the synchronizer. A shorter pulse, or one seen late, leaves the
  // access pending, and the core side refuses its request after release.
  assign core_dead     = ~core_alive & (dead_count == 2'd3);
  assign start_request = (apb_state == APB_START) & core_alive & ~acknowledge_pclk;
  assign reset_error   = ((apb_state == APB_START) | (apb_state == APB_WAIT)) & ~acknowledge_pclk & core_dead;
  assign answer        = ((apb_state == APB_WAIT) & acknowledge_pclk) | reset_error;

  always_ff @(posedge pclk) begin
    if (!preset_n_sync) begin
      dead_count <= 2'd0;
    end else if (core_alive || apb_state == APB_IDLE || apb_state == APB_DONE) begin
      dead_count <= 2'd0;
    end else if (dead_count != 2'd3) begin
      dead_count <= dead_count + 2'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!preset_n_sync) begin
      apb_state <= APB_IDLE;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel) begin
            apb_state <= APB_START;
          end
        end
        APB_START: begin
          if (start_request) begin
            apb_state <= APB_WAIT;
          end else if (reset_error) begin
            apb_state <= APB_DONE;
          end
        end
        APB_WAIT: begin
          if (answer) begin
            apb_state <= APB_DONE;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE && apb_psel) begin
      core_write <= apb_pwrite;
      core_addr  <= apb_paddr;
      core_wdata <= apb_pwdata;
    end
  end

  // The pending level rises in the edge that takes the access, a cycle or
  // more before the request, and falls with the answer. It tells the core
  // side which requests belong to an access taken before a core reset.
  logic access_pending;

  always_ff @(posedge pclk) begin
    if (!preset_n_sync) begin
      access_pending <= 1'b0;
    end else if (apb_state == APB_IDLE && apb_psel) begin
      access_pending <= 1'b1;
    end else if (answer) begin
      access_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake and response (cleared at once by presetn)
  // ---------------------------------------------------------------------------

  always_ff @(posedge pclk or negedge preset_n_sync) begin
    if (!preset_n_sync) begin
      request_pclk <= 1'b0;
    end else if (start_request) begin
      request_pclk <= 1'b1;
    end else if (answer) begin
      request_pclk <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge preset_n_sync) begin
    if (!preset_n_sync) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= answer;
    end
  end

  always_ff @(posedge pclk) begin
    if (!preset_n_sync) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (answer) begin
      apb_prdata  <= reset_error ? 32'd0 : response_data;
      apb_pslverr <= reset_error | response_error;
    end
  end

  // ===========================================================================
  // Core side (clk)
  // ===========================================================================

  logic       request_clk;
  logic       pending_clk;
  logic       core_busy;
  logic       abandoned;
  logic       stale_request;
  logic [1:0] release_wait;
  logic       take_request;
  logic       served_now;
  logic       acknowledge_now;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request_pclk),
    .q   (request_clk)
  );

  sync_2ff #(.WIDTH(1)) u_pending_sync (
    .clk (clk),
    .d   (access_pending),
    .q   (pending_clk)
  );

  // The request of an access taken before rst_n is released is refused and
  // never served, because rst_n has cleared the registers its command reads.
  // It is acknowledged with the response word as it stands, which holds the
  // result if the command completed before rst_n and an error otherwise. An
  // access counts as new once its request and pending level are seen low two
  // edges after release, when both synchronizers have flushed.
  assign take_request = request_clk & ~core_busy & ~acknowledge_clk & ~stale_request;

  // A request that falls while the core is busy was given up by the APB
  // side (presetn or a core reset seen there). It still completes in the
  // core but is not acknowledged.
  assign served_now      = core_busy & core_done & request_clk & ~abandoned;
  assign acknowledge_now = served_now | (stale_request & request_clk);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req      <= 1'b0;
      core_busy     <= 1'b0;
      abandoned     <= 1'b0;
      stale_request <= 1'b1;
      release_wait  <= 2'b11;
    end else begin
      core_req <= take_request;
      if (take_request) begin
        core_busy <= 1'b1;
        abandoned <= 1'b0;
      end else if (core_busy && core_done) begin
        core_busy <= 1'b0;
      end
      if (core_busy && !request_clk) begin
        abandoned <= 1'b1;
      end
      release_wait <= {release_wait[0], 1'b0};
      if (!request_clk && !pending_clk && !release_wait[1]) begin
        stale_request <= 1'b0;
      end
    end
  end

  // Held at an error between accesses, so that a refused request that was
  // never served answers with one
  always_ff @(posedge clk) begin
    if (served_now) begin
      response_data  <= core_rdata;
      response_error <= core_error;
    end else if (!request_clk) begin
      response_data  <= 32'd0;
      response_error <= 1'b1;
    end
  end

  // Cleared at once by rst_n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_clk <= 1'b0;
    end else if (acknowledge_now) begin
      acknowledge_clk <= 1'b1;
    end else if (!request_clk) begin
      acknowledge_clk <= 1'b0;
    end
  end

endmodule
