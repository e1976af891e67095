module cram_ring_node (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  input  wire [47:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [47:0] ring_out_data,

  input  wire        stat_warp,
  input  wire        stat_pass,
  input  wire        stat_update,
  input  wire        stat_replay,
  input  wire        stat_request_stall,
  input  wire        stat_update_stall,
  input  wire [3:0]  stat_spare,

  output wire        ctl_gate_on,
  output wire        ctl_update_hold
);

  // control into the core domain
  // the synchronizers have no reset, because a core reset that cleared a control bit would let an
  // update issue under UPDATE_HOLD in the first cycles after it
  reg  [2:0] control;
  wire       status_clear;

  cram_sync u_sync_gate_on (
    .clk (clk),
    .d   (control[0]),
    .q   (ctl_gate_on)
  );

  cram_sync u_sync_update_hold (
    .clk (clk),
    .d   (control[1]),
    .q   (ctl_update_hold)
  );

  cram_sync u_sync_status_clear (
    .clk (clk),
    .d   (control[2]),
    .q   (status_clear)
  );

  // core status
  reg [2:0]  sticky;
  reg [3:0]  spare_seen;
  reg [31:0] warps;
  reg [31:0] passes;
  reg [31:0] updates;

  always @(posedge clk) begin
    if (!rst_n || status_clear) begin
      sticky <= 3'b0;
      spare_seen <= 4'b0;
      warps <= 32'b0;
      passes <= 32'b0;
      updates <= 32'b0;
    end else begin
      sticky <= sticky | {stat_request_stall, stat_update_stall, stat_replay};
      spare_seen <= spare_seen | stat_spare;
      warps <= warps + {31'b0, stat_warp};
      passes <= passes + {31'b0, stat_pass};
      updates <= updates + {31'b0, stat_update};
    end
  end

  // status snapshot
  // the acknowledge has no reset either, because a core reset that moved it could change the
  // snapshot while the ring side copies it
  reg          status_request;
  wire         status_request_core;
  reg          status_ack;
  reg  [102:0] status_snapshot;

  cram_sync u_sync_status_request (
    .clk (clk),
    .d   (status_request),
    .q   (status_request_core)
  );

  wire snapshot_load = status_request_core ^ status_ack;

  always @(posedge clk) begin
    status_ack <= status_request_core;
  end

  always @(posedge clk) begin
    if (snapshot_load)
      status_snapshot <= {spare_seen, sticky, updates, passes, warps};
  end

  // ring-side copy
  wire core_running;
  wire status_ack_ring;

  cram_sync u_sync_core_reset (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_running)
  );

  cram_sync u_sync_status_ack (
    .clk (ring_clk),
    .d   (status_ack),
    .q   (status_ack_ring)
  );

  wire status_match = status_ack_ring == status_request;

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      status_request <= 1'b0;
    else if (status_match)
      status_request <= ~status_request;
  end

  // the first answer after either reset is only a restart, since its snapshot may predate the reset
  reg status_primed;

  always @(posedge ring_clk) begin
    if (!ring_rst_n || !core_running)
      status_primed <= 1'b0;
    else if (status_match)
      status_primed <= 1'b1;
  end

  wire shadow_load = status_match & status_primed;

  reg [102:0] status_shadow;
  reg         core_reset_shown;

  always @(posedge ring_clk) begin
    if (!ring_rst_n || !core_running)
      status_shadow <= 103'b0;
    else if (shadow_load)
      status_shadow <= status_snapshot;
  end

  // CORE_RESET follows the synchronized core reset through a ring reset as well, so that a read
  // taken on the edge that releases ring_rst_n shows it
  always @(posedge ring_clk) begin
    if (!core_running)
      core_reset_shown <= 1'b1;
    else if (!ring_rst_n || shadow_load)
      core_reset_shown <= 1'b0;
  end

  wire [31:0] shadow_warps = status_shadow[31:0];
  wire [31:0] shadow_passes = status_shadow[63:32];
  wire [31:0] shadow_updates = status_shadow[95:64];
  wire [2:0]  shadow_sticky = status_shadow[98:96];
  wire [3:0]  shadow_spare = status_shadow[102:99];

  // flit decode
  wire [3:0]  in_hop = ring_in_data[3:0];
  wire [1:0]  in_op = ring_in_data[5:4];
  wire [7:0]  in_address = ring_in_data[15:8];
  wire [2:0]  in_control = ring_in_data[18:16];

  wire access = ring_in_valid & ~in_op[1];
  wire arrived = access & (in_hop == 4'd0);
  wire passing = access & (in_hop != 4'd0);
  wire control_write = arrived & in_op[0] & (in_address == 8'h00);

  // control register
  wire [2:0] control_next = control_write ? in_control : control;

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      control <= 3'b0;
    else
      control <= control_next;
  end

  // register read
  wire [31:0] status_word = {16'b0, core_reset_shown, 7'b0, shadow_spare, 1'b0, shadow_sticky};
  reg  [31:0] register_value;

  always @(*) begin
    case (in_address)
      8'h00:   register_value = {29'b0, control_next};
      8'h01:   register_value = status_word;
      8'h02:   register_value = shadow_warps;
      8'h03:   register_value = shadow_passes;
      8'h04:   register_value = shadow_updates;
      default: register_value = 32'b0;
    endcase
  end

  // ring stage
  wire [47:0] reply = {register_value, in_address, 2'b00, 2'b10, 4'b0000};
  wire [47:0] forward = {ring_in_data[47:4], in_hop - 4'd1};
  wire [47:0] flit_next = arrived ? reply : (passing ? forward : ring_in_data);

  reg        out_valid;
  reg [47:0] out_data;

  always @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_in_valid) begin
      out_valid <= 1'b0;
      out_data <= 48'b0;
    end else begin
      out_valid <= 1'b1;
      out_data <= flit_next;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

endmodule
