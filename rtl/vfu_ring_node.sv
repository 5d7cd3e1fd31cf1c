module vfu_ring_node
  import vfu_pkg::*;
  import vfu_top_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  input  logic [7:0]                ring_in,
  output logic [7:0]                ring_out,

  output logic                      pause,
  output logic                      snap_request,
  input  logic                      snap_acknowledge,
  input  logic [SNAPSHOT_BITS-1:0]  snapshot,
  input  logic                      core_paused,
  input  logic                      core_active
);

  typedef enum logic [2:0] {
    IDLE,
    PASS_ADDRESS,
    PASS_DATA,
    TARGET_ADDRESS,
    TARGET_DATA
  } frame_state_t;

  // crossings from the core
  logic acknowledge_synced;
  logic paused_synced;
  logic active_synced;

  vfu_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (snap_acknowledge),
    .q   (acknowledge_synced)
  );

  vfu_sync u_paused_sync (
    .clk (ring_clk),
    .d   (core_paused),
    .q   (paused_synced)
  );

  vfu_sync u_active_sync (
    .clk (ring_clk),
    .d   (core_active),
    .q   (active_synced)
  );

  // registers
  logic                      snap;
  logic [COUNTER_BITS-1:0]   ops;
  logic [COUNTER_BITS-1:0]   beats;
  logic [ERROR_BITS-1:0]     errors;
  logic [7:0]                read_value;
  logic [7:0]                address;

  always_comb begin
    case (address)
      RING_ADDRESS_ID:         read_value = RING_IDENTITY;
      RING_ADDRESS_PARAM:      read_value = 8'(VFU_ENTRIES);
      RING_ADDRESS_CTRL:       read_value = {6'b0, snap, pause};
      RING_ADDRESS_STATUS:     read_value = {6'b0, active_synced, paused_synced};
      RING_ADDRESS_OPS_LOW:    read_value = ops[7:0];
      RING_ADDRESS_OPS_HIGH:   read_value = ops[15:8];
      RING_ADDRESS_BEATS_LOW:  read_value = beats[7:0];
      RING_ADDRESS_BEATS_HIGH: read_value = beats[15:8];
      RING_ADDRESS_ERRORS:     read_value = errors;
      default:                 read_value = 8'h00;
    endcase
  end

  // frames: header, address, data on consecutive cycles
  frame_state_t              state;
  logic                      write;
  logic                      header;
  logic                      done;
  logic [4:0]                hops;
  logic                      ctrl_write;
  logic                      snap_done;

  assign header = ring_in[7];
  assign done = ring_in[5];
  assign hops = ring_in[4:0];
  assign ctrl_write = (state == TARGET_DATA) & write & (address == RING_ADDRESS_CTRL);
  assign snap_done = snap & (acknowledge_synced == snap_request);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      ring_out <= 8'h00;
    end else begin
      case (state)
        IDLE: begin
          if (header & ~done & (hops == '0)) begin
            state <= TARGET_ADDRESS;
            ring_out <= ring_in | 8'h20;
          end else if (header & ~done) begin
            state <= PASS_ADDRESS;
            ring_out <= {ring_in[7:5], hops - 1'b1};
          end else if (header) begin
            state <= PASS_ADDRESS;
            ring_out <= ring_in;
          end else begin
            ring_out <= ring_in;
          end
        end
        PASS_ADDRESS: begin
          state <= PASS_DATA;
          ring_out <= ring_in;
        end
        TARGET_ADDRESS: begin
          state <= TARGET_DATA;
          ring_out <= ring_in;
        end
        TARGET_DATA: begin
          state <= IDLE;
          ring_out <= write ? ring_in : read_value;
        end
        default: begin
          state <= IDLE;
          ring_out <= ring_in;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((state == IDLE) & header & ~done & (hops == '0)) begin
      write <= ring_in[6];
    end
    if (state == TARGET_ADDRESS) begin
      address <= ring_in;
    end
  end

  // control and the counter snapshot; a request toggles snap_request and completes when the
  // acknowledge toggle matches it, after the core has filled its holding register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pause <= 1'b0;
      snap <= 1'b0;
      snap_request <= 1'b0;
      ops <= '0;
      beats <= '0;
      errors <= '0;
    end else begin
      if (ctrl_write) begin
        pause <= ring_in[0];
      end
      if (snap_done) begin
        snap <= 1'b0;
        ops <= snapshot[COUNTER_BITS-1:0];
        beats <= snapshot[2*COUNTER_BITS-1:COUNTER_BITS];
        errors <= snapshot[SNAPSHOT_BITS-1:2*COUNTER_BITS];
      end else if (ctrl_write & ring_in[1] & ~snap) begin
        snap <= 1'b1;
        snap_request <= ~snap_request;
      end
    end
  end

endmodule
