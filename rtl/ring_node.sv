// Register ring node

module ring_node
  import deodar_pkg::*;
#(
  parameter logic [7:0] RING_NODE_ID = 8'h10
) (
  input  logic        clk_ring,
  input  logic        ring_reset,

  // Register ring
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // Access to the register file
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_acknowledge,
  input  logic [31:0] reg_read_data
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_HOLD,
    ACCESS_REQUEST,
    ACCESS_RESPOND
  } access_state_t;

  access_state_t access_state;

  logic acknowledge_synced;
  logic [7:0] flit_destination;
  logic [7:0] flit_source;
  logic [3:0] flit_opcode;
  logic [11:0] flit_address;
  logic flit_is_request;
  logic flit_forward;
  logic access_pending;
  logic request_accept;
  logic request_reject;
  logic response_capture;
  logic response_send;
  logic [7:0] request_source;
  logic [31:0] response_data;
  logic [3:0] response_opcode;
  logic [63:0] error_flit;
  logic [63:0] response_flit;

  // Acknowledge synchronizer
  bit_synchronizer u_acknowledge_synchronizer (
    .clk      (clk_ring),
    .data_in  (reg_acknowledge),
    .data_out (acknowledge_synced)
  );

  // Decode the incoming flit
  assign flit_destination = ring_in_data[63:56];
  assign flit_source = ring_in_data[55:48];
  assign flit_opcode = ring_in_data[47:44];
  assign flit_address = ring_in_data[43:32];

  assign flit_is_request = ring_in_valid & (flit_destination == RING_NODE_ID) & ((flit_opcode == RING_OP_READ) | (flit_opcode == RING_OP_WRITE));
  assign flit_forward = ring_in_valid & ~flit_is_request;

  // Choose the action
  assign access_pending = access_state != ACCESS_IDLE;
  assign request_accept = flit_is_request & ~access_pending;
  assign request_reject = flit_is_request & access_pending;
  assign response_capture = (access_state == ACCESS_REQUEST) & acknowledge_synced;
  assign response_send = (access_state == ACCESS_RESPOND) & ~ring_in_valid;

  // Access handshake
  // A new request waits in the hold state until the acknowledge of the
  // previous access has fallen.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      access_state <= ACCESS_IDLE;
      reg_request <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_accept) begin
            access_state <= ACCESS_HOLD;
          end
        end
        ACCESS_HOLD: begin
          if (!acknowledge_synced) begin
            access_state <= ACCESS_REQUEST;
            reg_request <= 1'b1;
          end
        end
        ACCESS_REQUEST: begin
          if (acknowledge_synced) begin
            access_state <= ACCESS_RESPOND;
            reg_request <= 1'b0;
          end
        end
        ACCESS_RESPOND: begin
          if (response_send) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the accepted request
  always_ff @(posedge clk_ring) begin
    if (request_accept) begin
      request_source <= flit_source;
      reg_write <= flit_opcode == RING_OP_WRITE;
      reg_address <= flit_address;
      reg_write_data <= ring_in_data[31:0];
    end
  end

  // Capture the read data
  always_ff @(posedge clk_ring) begin
    if (response_capture) begin
      response_data <= reg_read_data;
    end
  end

  // Build the responses
  assign response_opcode = reg_write ? RING_OP_WRITE_ACK : RING_OP_READ_RESPONSE;
  assign response_flit = {request_source, RING_NODE_ID, response_opcode, reg_address, response_data};
  assign error_flit = {flit_source, RING_NODE_ID, RING_OP_ERROR, flit_address, 32'd0};

  // Drive the ring output
  // Forwarded flits come first, and a response waits for a free slot.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (flit_forward) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end else if (request_reject) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= error_flit;
    end else if (response_send) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_flit;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

endmodule
