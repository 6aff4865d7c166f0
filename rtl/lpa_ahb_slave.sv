// AHB-Lite slave in front of the register bridge. A word transfer holds
// HREADYOUT low while the bridge carries it into the main clock domain and ends
// OKAY when the bridge returns. A transfer of another size, or one made while
// the bridge is down after a reset of either domain, gets the two-cycle ERROR
// response instead.
module lpa_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  // Register bridge
  input  logic        bridge_up,
  input  logic        bridge_idle,
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [9:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic   transfer;
  logic   size_ok;

  // Address phase
  assign transfer = ahb_sel & ahb_ready & ahb_trans[1];

  always_ff @(posedge hclk) begin
    if (transfer) begin
      bridge_write <= ahb_write;
      bridge_addr <= ahb_addr[11:2];
      size_ok <= (ahb_size == 3'b010);
    end
  end

  // Data phase
  assign bridge_wdata = ahb_wdata;
  assign bridge_start = (state == DATA) & size_ok & bridge_up & bridge_idle;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
    end else begin
      case (state)
        DATA: begin
          if (!size_ok || !bridge_up) begin
            state <= ERROR_FIRST;
            ahb_resp <= 1'b1;
          end else if (bridge_idle) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (bridge_done) begin
            state <= IDLE;
            ahb_readyout <= 1'b1;
          end else if (bridge_error) begin
            state <= ERROR_FIRST;
            ahb_resp <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_readyout <= 1'b1;
        end

        default: begin
          ahb_resp <= 1'b0;
          if (transfer) begin
            state <= DATA;
            ahb_readyout <= 1'b0;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Read data
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_rdata <= '0;
    end else if (state == WAIT && bridge_done) begin
      ahb_rdata <= bridge_rdata;
    end
  end

endmodule
