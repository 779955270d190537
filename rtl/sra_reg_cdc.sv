module sra_reg_cdc (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        fabric_request,
  input  logic        fabric_write,
  input  logic [6:0]  fabric_address,
  input  logic [13:0] fabric_wdata,
  output logic        fabric_done,
  output logic        fabric_error,
  output logic [31:0] fabric_rdata,
  output logic        core_up,
  input  logic        clk_core,
  input  logic        rst_logic,
  output logic        access_strobe,
  output logic        access_write,
  output logic [6:0]  access_address,
  output logic [13:0] access_wdata,
  input  logic [31:0] read_value
);

  // after a fabric reset the core can still take the dropped request and raise its acknowledge
  // several fabric cycles later, so a new request waits until the acknowledge has been low for
  // six cycles in a row
  localparam int SETTLE_CYCLES = 6;

  typedef enum logic [1:0] {
    FABRIC_SETTLE,
    FABRIC_IDLE,
    FABRIC_REQUEST,
    FABRIC_RELEASE
  } fabric_state_t;

  typedef enum logic [1:0] {
    CORE_SETTLE,
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  fabric_state_t fabric_state;
  logic [2:0]    settle_count;
  logic          request;
  logic          acknowledge_sync;
  logic          start;
  logic          held_write;
  logic [6:0]    held_address;
  logic [13:0]   held_wdata;

  core_state_t   core_state;
  logic          acknowledge;
  logic          link_up;
  logic          request_sync;
  logic [31:0]   read_data;

  // flag synchronizers
  sra_sync u_request_sync (
    .clk     (clk_core),
    .data_in (request),
    .data_out(request_sync)
  );

  sra_sync u_acknowledge_sync (
    .clk     (clk_fabric),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  sra_sync u_link_sync (
    .clk     (clk_fabric),
    .data_in (link_up),
    .data_out(core_up)
  );

  // fabric half
  assign start = fabric_state == FABRIC_IDLE && fabric_request && core_up;

  // a core that is down or goes down during the wait ends the access with an error
  assign fabric_error = fabric_request && !core_up;
  assign fabric_done = fabric_error || (fabric_state == FABRIC_REQUEST && acknowledge_sync);

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      fabric_state <= FABRIC_SETTLE;
      settle_count <= 3'd0;
      request <= 1'b0;
    end else begin
      case (fabric_state)
        FABRIC_SETTLE: begin
          if (!acknowledge_sync) begin
            settle_count <= settle_count + 3'd1;
            if (settle_count == 3'(SETTLE_CYCLES - 1))
              fabric_state <= FABRIC_IDLE;
          end else begin
            settle_count <= 3'd0;
          end
        end
        FABRIC_IDLE: begin
          if (start) begin
            request <= 1'b1;
            fabric_state <= FABRIC_REQUEST;
          end
        end
        FABRIC_REQUEST: begin
          if (fabric_done) begin
            request <= 1'b0;
            fabric_state <= FABRIC_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync)
            fabric_state <= FABRIC_IDLE;
        end
      endcase
    end
  end

  // held request data, no reset
  always_ff @(posedge clk_fabric) begin
    if (start) begin
      held_write <= fabric_write;
      held_address <= fabric_address;
      held_wdata <= fabric_wdata;
    end
  end

  // core half
  // link_up stays low after a core reset until the request is seen low, so the fabric cannot
  // miss a short core reset that cut a handshake off
  always_ff @(posedge clk_core) begin
    if (rst_logic) begin
      core_state <= CORE_SETTLE;
      acknowledge <= 1'b0;
      link_up <= 1'b0;
    end else begin
      case (core_state)
        CORE_SETTLE: begin
          if (!request_sync) begin
            link_up <= 1'b1;
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_sync)
            core_state <= CORE_ACCESS;
        end
        CORE_ACCESS: begin
          acknowledge <= 1'b1;
          core_state <= CORE_ACKNOWLEDGE;
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // core copy of the request, no reset
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_IDLE && request_sync) begin
      access_write <= held_write;
      access_address <= held_address;
      access_wdata <= held_wdata;
    end
  end

  assign access_strobe = core_state == CORE_ACCESS;

  // read data, no reset
  always_ff @(posedge clk_core) begin
    if (access_strobe && !access_write)
      read_data <= read_value;
  end

  assign fabric_rdata = read_data;

endmodule
