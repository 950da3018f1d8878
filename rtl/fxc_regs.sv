// Control, status and configuration registers in the core clock domain.
module fxc_regs
  import fxc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_en,

  // ACCESS FROM THE APB BRIDGE
  input  logic                     access_request,   // apb_clk, synchroniser below
  input  logic [11:0]              access_addr,      // apb_clk, qualified by access_request
  input  logic                     access_write,     // apb_clk, qualified by access_request
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              access_wdata,     // apb_clk, qualified by access_request
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     access_ack,       // to apb_clk, synchroniser in the bridge
  output logic [31:0]              access_rdata,     // to apb_clk, qualified by access_ack

  // EVENTS AND STATUS
  input  logic                     clearing,
  input  logic                     swap,
  input  logic                     swap_pending,
  input  logic                     early_boundary,
  input  logic                     drain_busy,
  input  logic [1:0]               drops,

  // CONTROL
  output logic                     enable,
  output logic                     commit,
  output logic                     soft_clear,
  output logic [1:0]               instance_id,

  // SHADOW CONFIGURATION
  output logic [ENTRIES-1:0]       shadow_valid,
  output logic [ENTRIES-1:0][7:0]  shadow_channel,
  output logic [ENTRIES-1:0][4:0]  shadow_offset,
  output logic [4:0]               shadow_zoom_entry,
  output logic                     shadow_zoom_enable,

  // ACTIVE CONFIGURATION
  output logic [ENTRIES-1:0]       active_valid,
  output logic [ENTRIES-1:0][7:0]  active_channel,
  output logic [ENTRIES-1:0][4:0]  active_offset,
  output logic [4:0]               active_zoom_entry,
  output logic                     active_zoom_enable,
  output logic                     active_zoom_valid
);

  localparam logic [31:0] ID_VALUE = 32'h4658_4301;

  logic                request_seen;
  logic                access;
  logic                write;
  logic                read;
  logic                table_hit;
  logic [4:0]          table_index;
  logic                write_ctrl;
  logic                write_status;
  logic                write_drops;
  logic                write_instance;
  logic                write_zoom;
  logic [ENTRIES-1:0]  write_table;
  logic                copy;
  logic                early;
  logic [15:0]         drop_count;
  logic [16:0]         drop_sum;
  logic                zoom_clk;
  logic [ENTRIES-1:0]  table_clk;
  logic                active_clk;
  logic                read_clk;
  logic [31:0]         read_value;

  // HANDSHAKE
  // access_request is stable until access_ack is seen in apb_clk, and address and data stay
  // stable while it is high.
  fxc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (access_request),
    .q   (request_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) access_ack <= 1'b0;
    else     access_ack <= request_seen;
  end

  assign access = request_seen && !access_ack;
  assign write = access && access_write;
  assign read = access && !access_write;

  // ADDRESS DECODE
  assign table_hit = access_addr[11:8] == 4'h1 && access_addr[7:2] < 6'(ENTRIES)
                     && access_addr[1:0] == 2'b00;
  assign table_index = access_addr[6:2];
  assign write_ctrl = write && access_addr == 12'h004;
  assign write_status = write && access_addr == 12'h008;
  assign write_drops = write && access_addr == 12'h00C;
  assign write_instance = write && access_addr == 12'h010;
  assign write_zoom = write && access_addr == 12'h014;

  always_comb begin
    for (int c = 0; c < ENTRIES; c++) begin
      write_table[c] = write && table_hit && table_index == 5'(c);
    end
  end

  // CONTROL
  // A commit written in the cycle of a swap survives it, so the next swap copies again.
  assign copy = swap && commit || soft_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      commit <= 1'b0;
      soft_clear <= 1'b0;
      instance_id <= '0;
    end else begin
      if (write_ctrl) enable <= access_wdata[0];
      if (write_ctrl && access_wdata[2]) commit <= 1'b1;
      else if (copy)                     commit <= 1'b0;
      soft_clear <= write_ctrl && access_wdata[1];
      if (write_instance) instance_id <= access_wdata[1:0];
    end
  end

  // STATUS AND DROPS
  assign drop_sum = 17'(drop_count) + 17'(drops);

  always_ff @(posedge clk) begin
    if (rst) begin
      early <= 1'b0;
      drop_count <= '0;
    end else begin
      if (early_boundary)                       early <= 1'b1;
      else if (write_status && access_wdata[1]) early <= 1'b0;
      if (write_drops)       drop_count <= '0;
      else if (drop_sum[16]) drop_count <= 16'hFFFF;
      else                   drop_count <= drop_sum[15:0];
    end
  end

  // SHADOW CONFIGURATION
  fxc_clock_gate u_zoom_gate (
    .clk     (clk),
    .en      (write_zoom || rst),
    .test_en (test_en),
    .gclk    (zoom_clk)
  );

  always_ff @(posedge zoom_clk) begin
    if (rst) begin
      shadow_zoom_entry <= '0;
      shadow_zoom_enable <= 1'b0;
    end else begin
      shadow_zoom_entry <= access_wdata[4:0];
      shadow_zoom_enable <= access_wdata[8];
    end
  end

  for (genvar c = 0; c < ENTRIES; c++) begin : g_table
    fxc_clock_gate u_table_gate (
      .clk     (clk),
      .en      (write_table[c] || rst),
      .test_en (test_en),
      .gclk    (table_clk[c])
    );

    logic [7:0] channel;
    logic [4:0] offset;
    logic       valid;

    always_ff @(posedge table_clk[c]) begin
      if (rst) begin
        channel <= '0;
        offset <= '0;
        valid <= 1'b0;
      end else begin
        channel <= access_wdata[7:0];
        offset <= access_wdata[12:8];
        valid <= access_wdata[16];
      end
    end

    assign shadow_channel[c] = channel;
    assign shadow_offset[c] = offset;
    assign shadow_valid[c] = valid;
  end

  // ACTIVE CONFIGURATION
  // The copy takes the shadows as they were before a write in the same cycle.
  fxc_clock_gate u_active_gate (
    .clk     (clk),
    .en      (copy || rst),
    .test_en (test_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_valid <= '0;
      active_channel <= '0;
      active_offset <= '0;
      active_zoom_entry <= '0;
      active_zoom_enable <= 1'b0;
    end else begin
      active_valid <= shadow_valid;
      active_channel <= shadow_channel;
      active_offset <= shadow_offset;
      active_zoom_entry <= shadow_zoom_entry;
      active_zoom_enable <= shadow_zoom_enable;
    end
  end

  assign active_zoom_valid = active_zoom_enable && active_zoom_entry < 5'(ENTRIES)
                             && active_valid[active_zoom_entry];

  // READ DATA
  always_comb begin
    read_value = '0;
    if (table_hit) begin
      read_value = {15'd0, shadow_valid[table_index], 3'd0, shadow_offset[table_index],
                    shadow_channel[table_index]};
    end
    case (access_addr)
      12'h000: read_value = ID_VALUE;
      12'h004: read_value = {29'd0, commit, 1'b0, enable};
      12'h008: read_value = {28'd0, drain_busy, swap_pending, early, clearing};
      12'h00C: read_value = {16'd0, drop_count};
      12'h010: read_value = {30'd0, instance_id};
      12'h014: read_value = {23'd0, shadow_zoom_enable, 3'd0, shadow_zoom_entry};
      default: ;
    endcase
  end

  fxc_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= read_value;
  end

endmodule
