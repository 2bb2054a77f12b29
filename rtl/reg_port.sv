// Register port front end

module reg_port
  import ofe_pkg::*;
(
  input  logic                  reg_clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  input  logic                  core_alive,
  input  logic                  core_serving,
  output logic                  core_seen,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [7:0]            reg_addr,
  input  logic [STALE_BITS-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  req,
  output logic                  req_we,
  output logic [7:0]            req_addr,
  output logic [STALE_BITS-1:0] req_wdata,
  input  logic                  ack,
  input  logic [31:0]           ack_rdata
);

  // Edges after an acknowledge until core_up shows the core state at the edge that raised reg_ack
  localparam int ACK_SETTLE_EDGES = 2;
  localparam int ACK_AGE_BITS = $clog2(ACK_SETTLE_EDGES + 1);

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    WAIT_CORE,
    WAIT_RELEASE
  } state_t;

  logic                    reset_n_q;
  state_t                  state_q;
  logic                    reg_req_q;
  logic                    we_q;
  logic [7:0]              addr_q;
  logic [STALE_BITS-1:0]   wdata_q;
  logic                    req_q;
  logic                    ack_q;
  logic [ACK_AGE_BITS-1:0] ack_age_q;
  logic [31:0]             rdata_q;
  logic                    ack_sync;
  logic                    core_up;
  logic                    core_ready;
  logic                    ack_settled;

  // Bring the core's acknowledge across
  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // Bring the core's serving level across for the handshake
  // Only the port's own reset clears this copy, so every handshake flop takes a core reset at one edge.
  sync_2ff u_core_up_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_serving),
    .q     (core_up)
  );

  // Gate reg_ack with a copy that the core reset clears at once
  // It drives reg_ack alone. Its asynchronous release is safe because core_alive is still low then.
  sync_2ff u_core_sync (
    .clk   (reg_clk),
    .rst_n (core_rst_n),
    .d     (core_alive),
    .q     (core_ready)
  );

  // Stage the reset for the port logic
  // The stage clears at once, so that the request to the core falls as soon as reg_rst_n is asserted.
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_n_q <= 1'b0;
    end else begin
      reset_n_q <= 1'b1;
    end
  end

  // Register the request
  always_ff @(posedge reg_clk) begin
    if (!reset_n_q) begin
      reg_req_q <= 1'b0;
    end else begin
      reg_req_q <= reg_req;
    end
  end

  // Capture the access with the request edge and hold it while the core serves it
  always_ff @(posedge reg_clk) begin
    if (state_q != WAIT_CORE && !reg_req_q) begin
      we_q <= reg_we;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // Run the four-phase handshake on both sides
  // A request waits while the core is in reset and is served once it leaves. The request level falls
  // with the acknowledge, so that a later core reset never repeats an access. reg_ack falls with
  // reg_req and does not wait for the core's acknowledge; the next access waits for it instead.
  // core_up shows a core reset two edges late, so an acknowledge taken in that time may be the core's
  // from before the reset, with read data that the reset is clearing. An acknowledge stands once core_up
  // has stayed high for the ACK_SETTLE_EDGES edges after it, the last of which shows the core at the
  // edge that raised reg_ack. If the core reset shows earlier, it came before reg_ack rose, and the
  // access is served again.
  assign ack_settled = ack_age_q == ACK_AGE_BITS'(ACK_SETTLE_EDGES);

  always_ff @(posedge reg_clk) begin
    if (!reset_n_q) begin
      state_q <= WAIT_REQUEST;
      req_q <= 1'b0;
      ack_q <= 1'b0;
      ack_age_q <= '0;
      rdata_q <= 32'd0;
    end else begin
      case (state_q)
        WAIT_REQUEST: begin
          if (reg_req_q && core_up && !ack_sync) begin
            req_q <= 1'b1;
            state_q <= WAIT_CORE;
          end
        end
        WAIT_CORE: begin
          if (ack_sync && core_up) begin
            req_q <= 1'b0;
            ack_q <= 1'b1;
            ack_age_q <= '0;
            rdata_q <= ack_rdata;
            state_q <= WAIT_RELEASE;
          end
        end
        WAIT_RELEASE: begin
          if (!reg_req_q || (!core_up && !ack_settled)) begin
            ack_q <= 1'b0;
            state_q <= WAIT_REQUEST;
          end else if (!ack_settled) begin
            ack_age_q <= ack_age_q + 1'b1;
          end
        end
        default: begin
          state_q <= WAIT_REQUEST;
        end
      endcase
    end
  end

  // Hold the request low until the port logic has left reset
  assign req = req_q && reset_n_q;
  assign req_we = we_q;
  assign req_addr = addr_q;
  assign req_wdata = wdata_q;
  assign reg_ack = ack_q && rst_n && core_ready;
  assign core_seen = core_up;
  assign reg_rdata = rdata_q;

endmodule
