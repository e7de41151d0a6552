// =============================================================================
// pastor_ahb.sv    AHB-Lite slave and register file
// =============================================================================

module pastor_ahb
  import pastor_pkg::*;
  import pastor_ctrl_pkg::*;
(
  input  logic                              hclk,
  input  logic                              hresetn,
  input  logic                              scan_en,

  // AHB-Lite
  input  logic                              hsel,
  input  logic [14:0]                       haddr,
  // NONSEQ and SEQ are treated alike, so htrans[0] is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                        htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              hwrite,
  input  logic [2:0]                        hsize,
  input  logic [31:0]                       hwdata,
  input  logic                              hready,
  output logic                              hreadyout,
  output logic                              hresp,
  output logic [31:0]                       hrdata,

  // Access carried by the crossing
  output logic                              access_wait,
  output xfer_kind_t                        access_kind,
  output logic [LIBRARY_ADDRESS_BITS-1:0]   access_address,
  output logic [3:0]                        access_mask,
  output logic [WORD_BITS-1:0]              access_data,
  input  logic                              access_done,
  input  logic                              access_error,
  input  logic [WORD_BITS-1:0]              access_read_data,

  // Link state
  input  logic                              down_seen,
  input  logic                              link_down,
  input  logic                              link_pending,

  // Register file update and image
  input  logic                              config_update,
  input  logic [CONFIG_BITS-1:0]            config_value,
  output logic [CONFIG_BITS-1:0]            config_image
);

  // Register offsets, haddr[4:2]
  localparam logic [2:0] REG_CTRL    = 3'd0;
  localparam logic [2:0] REG_THETA   = 3'd1;
  localparam logic [2:0] REG_HOLDOFF = 3'd2;
  localparam logic [2:0] REG_STATUS  = 3'd3;
  localparam logic [2:0] REG_LINK    = 3'd4;

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic                     regfile_clk;
  logic                     arm;
  logic [TEMPLATE_BITS-1:0] template_id;
  logic [THETA_BITS-1:0]    theta;
  logic [HOLDOFF_BITS-1:0]  holdoff;

  // LOAD is a command and is not stored
  /* verilator lint_off UNUSEDSIGNAL */
  config_t                  config_new;
  /* verilator lint_on UNUSEDSIGNAL */

  pastor_clock_gate u_regfile_gate (
    .clk         (hclk),
    .enable      (config_update),
    .test_enable (scan_en),
    .gated_clk   (regfile_clk)
  );

  // Takes the configuration word the sample side has just acknowledged
  assign config_new = config_t'(config_value);

  always_ff @(posedge regfile_clk or negedge hresetn) begin
    if (!hresetn) begin
      arm         <= 1'b0;
      template_id <= '0;
      theta       <= THETA_RESET;
      holdoff     <= '0;
    end else begin
      arm         <= config_new.arm;
      template_id <= config_new.template_id;
      theta       <= config_new.theta;
      holdoff     <= config_new.holdoff;
    end
  end

  assign config_image = {holdoff, theta, template_id, 1'b0, arm};

  // ---------------------------------------------------------------------------
  // Address phase decode
  // ---------------------------------------------------------------------------

  logic        address_phase;
  logic        size_ok;
  logic        aligned;
  logic        register_hit;
  logic        library_hit;
  logic [2:0]  register_index;
  logic        local_read;
  logic        crossing;
  logic        reject;
  logic [3:0]  byte_mask;
  xfer_kind_t  kind;
  logic [31:0] local_value;

  assign address_phase  = hsel & htrans[1] & hready;
  assign register_index = haddr[4:2];

  assign size_ok = (hsize[2:1] == 2'b00) | (hsize == 3'd2);

  always_comb begin
    case (hsize[1:0])
      2'd0    : aligned = 1'b1;
      2'd1    : aligned = ~haddr[0];
      default : aligned = (haddr[1:0] == 2'd0);
    endcase
  end

  always_comb begin
    case (hsize[1:0])
      2'd0    : byte_mask = 4'b0001 << haddr[1:0];
      2'd1    : byte_mask = haddr[1] ? 4'b1100 : 4'b0011;
      default : byte_mask = 4'b1111;
    endcase
  end

  assign register_hit = haddr[14] & (haddr[13:5] == '0) & (register_index <= REG_LINK);
  assign library_hit  = ~haddr[14] & (haddr[4:2] < 3'(SRAMS));

  assign local_read = register_hit & ~hwrite & (register_index != REG_STATUS);
  assign crossing   = library_hit
                    | (register_hit & hwrite & (register_index <= REG_HOLDOFF))
                    | (register_hit & ~hwrite & (register_index == REG_STATUS));
  assign reject     = ~size_ok | ~aligned | ~(local_read | crossing) | (crossing & down_seen);

  always_comb begin
    if (library_hit && hwrite) begin
      kind = XFER_LIB_WRITE;
    end else if (library_hit) begin
      kind = XFER_LIB_READ;
    end else if (hwrite) begin
      kind = XFER_CONFIG;
    end else begin
      kind = XFER_STATUS;
    end
  end

  always_comb begin
    case (register_index)
      REG_CTRL    : local_value = {17'd0, template_id, 6'd0, 1'b0, arm};
      REG_THETA   : local_value = {22'd0, theta};
      REG_HOLDOFF : local_value = {20'd0, holdoff};
      default     : local_value = {30'd0, link_pending | down_seen, down_seen | link_down};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Data phase
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    BUS_READY,
    BUS_WAIT,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST
  } bus_state_t;

  bus_state_t bus_state;
  logic       access_read;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_state <= BUS_READY;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else begin
      case (bus_state)
        BUS_WAIT: begin
          if (access_done) begin
            bus_state <= BUS_READY;
            hreadyout <= 1'b1;
            hrdata    <= access_read ? access_read_data : '0;
          end else if (access_error) begin
            bus_state <= BUS_ERROR_FIRST;
            hresp     <= 1'b1;
          end
        end
        BUS_ERROR_FIRST: begin
          bus_state <= BUS_ERROR_LAST;
          hreadyout <= 1'b1;
        end
        default: begin
          bus_state <= BUS_READY;
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          hrdata    <= '0;
          if (address_phase) begin
            if (reject) begin
              bus_state <= BUS_ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
            end else if (crossing) begin
              bus_state <= BUS_WAIT;
              hreadyout <= 1'b0;
            end else begin
              hrdata <= local_value;
            end
          end
        end
      endcase
    end
  end

  // Address of a crossing access, kept for its data phase
  always_ff @(posedge hclk) begin
    if (bus_state != BUS_WAIT && bus_state != BUS_ERROR_FIRST && address_phase) begin
      access_kind    <= kind;
      access_address <= haddr[13:2];
      access_mask    <= byte_mask;
    end
  end

  assign access_wait = (bus_state == BUS_WAIT);
  assign access_read = (access_kind == XFER_LIB_READ) | (access_kind == XFER_STATUS);

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------

  // A register write sends the whole configuration with its own bytes merged
  logic    write_ctrl;
  logic    write_theta;
  logic    write_holdoff;
  config_t config_merged;

  assign write_ctrl    = (access_address[2:0] == REG_CTRL);
  assign write_theta   = (access_address[2:0] == REG_THETA);
  assign write_holdoff = (access_address[2:0] == REG_HOLDOFF);

  always_comb begin
    config_merged = config_t'(config_image);
    if (write_ctrl && access_mask[0]) begin
      config_merged.arm  = hwdata[0];
      config_merged.load = hwdata[1];
    end
    if (write_ctrl && access_mask[1]) begin
      config_merged.template_id = hwdata[14:8];
    end
    if (write_theta && access_mask[0]) begin
      config_merged.theta[7:0] = hwdata[7:0];
    end
    if (write_theta && access_mask[1]) begin
      config_merged.theta[9:8] = hwdata[9:8];
    end
    if (write_holdoff && access_mask[0]) begin
      config_merged.holdoff[7:0] = hwdata[7:0];
    end
    if (write_holdoff && access_mask[1]) begin
      config_merged.holdoff[11:8] = hwdata[11:8];
    end
  end

  assign access_data = (access_kind == XFER_CONFIG) ? WORD_BITS'(config_merged) : hwdata;

endmodule
