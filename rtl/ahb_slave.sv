// AHB-Lite slave

module ahb_slave (
  input  logic        fabric_clk,
  input  logic        ahb_hresetn,
  input  logic        logic_rst_n,

  // Bus
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Interrupt level from the sonar domain
  input  logic        irq_level,
  output logic        fabric_irq,

  // Bridge
  input  logic        bridge_ready,
  input  logic        bridge_idle,
  input  logic        bridge_sonar_up,
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [9:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_BRIDGE,
    PHASE_ERROR
  } phase_t;

  phase_t     phase;
  logic       data_write;
  logic [9:0] data_addr;
  logic       address_valid;
  logic       access_ok;
  logic       irq_seen;

  // Accept an address phase
  assign address_valid = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign access_ok     = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);

  // Start the bridge once the logic behind it can judge the request
  assign bridge_start = (phase == PHASE_WAIT) && logic_rst_n && bridge_ready && bridge_idle
                        && bridge_sonar_up;
  assign bridge_write = data_write;
  assign bridge_addr  = data_addr;
  assign bridge_wdata = ahb_hwdata;

  // These registers face the bus and take the bus reset directly
  always_ff @(posedge fabric_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      phase         <= PHASE_IDLE;
      data_write    <= 1'b0;
      data_addr     <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          ahb_hresp <= 1'b0;
          if (address_valid) begin
            data_write    <= ahb_hwrite;
            data_addr     <= ahb_haddr[11:2];
            ahb_hreadyout <= 1'b0;
            if (access_ok) begin
              phase <= PHASE_WAIT;
            end else begin
              ahb_hresp <= 1'b1;
              phase     <= PHASE_ERROR;
            end
          end
        end

        PHASE_WAIT: begin
          if (logic_rst_n && bridge_ready) begin
            if (!bridge_sonar_up) begin
              ahb_hresp <= 1'b1;
              phase     <= PHASE_ERROR;
            end else if (bridge_idle) begin
              phase <= PHASE_BRIDGE;
            end
          end
        end

        PHASE_BRIDGE: begin
          if (!logic_rst_n) begin
            ahb_hresp <= 1'b1;
            phase     <= PHASE_ERROR;
          end else if (bridge_done) begin
            if (bridge_error) begin
              ahb_hresp <= 1'b1;
              phase     <= PHASE_ERROR;
            end else begin
              ahb_hrdata    <= data_write ? 32'd0 : bridge_rdata;
              ahb_hreadyout <= 1'b1;
              phase         <= PHASE_IDLE;
            end
          end
        end

        default: begin
          ahb_hreadyout <= 1'b1;
          phase         <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Carry the interrupt level across
  sync_2ff u_sync_irq (
    .clk  (fabric_clk),
    .rst_n(ahb_hresetn),
    .d    (irq_level),
    .q    (irq_seen)
  );

  always_ff @(posedge fabric_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      fabric_irq <= 1'b0;
    end else begin
      fabric_irq <= irq_seen;
    end
  end

endmodule
