// ----------------------------------------------------------------------------
// ahb_bus_side.sv : AHB-Lite slave and request side on hclk
// ----------------------------------------------------------------------------
module ahb_bus_side (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        core_running,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:2] haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Handshake to the core side
  output logic        request,
  input  logic        acknowledge_sync,
  output logic [15:2] address_hold,
  output logic        write_hold,
  output logic [31:0] data_hold,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DATA,
    BUS_HOLD,
    BUS_REQUEST,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST
  } bus_state_t;

  bus_state_t state;
  logic       core_down;
  logic       address_phase;
  logic       accepting;

  // --------------------------------------------------------------------------
  // Core reset seen on hclk
  // --------------------------------------------------------------------------
  // core_running falls asynchronously with the core reset. One register takes
  // it, so that every decision below sees the same value.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      core_down <= 1'b1;
    end else begin
      core_down <= ~core_running;
    end
  end

  // --------------------------------------------------------------------------
  // Holding registers
  // --------------------------------------------------------------------------
  // No reset: they change only when a transfer starts, so that a reset of
  // either side never alters an address or data word the core may still use.
  assign accepting     = (state == BUS_IDLE) | (state == BUS_ERROR_LAST);
  assign address_phase = accepting & hsel & hready & htrans_active;

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      address_hold <= haddr;
      write_hold   <= hwrite;
    end
    if (state == BUS_DATA) begin
      data_hold <= hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------
  // hreadyout stays low through reset and the first edge after it, so the
  // first address phase after hresetn waits for the synchronised release.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= BUS_IDLE;
      request   <= 1'b0;
      hreadyout <= 1'b0;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else begin
      case (state)
        BUS_IDLE, BUS_ERROR_LAST: begin
          hresp <= 1'b0;
          if (address_phase) begin
            state     <= BUS_DATA;
            hreadyout <= 1'b0;
          end else begin
            state     <= BUS_IDLE;
            hreadyout <= 1'b1;
          end
        end

        BUS_DATA, BUS_HOLD: begin
          if (core_down) begin
            state <= BUS_ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!acknowledge_sync) begin
            state   <= BUS_REQUEST;
            request <= 1'b1;
          end else begin
            state <= BUS_HOLD;
          end
        end

        BUS_REQUEST: begin
          if (core_down) begin
            state   <= BUS_ERROR_FIRST;
            request <= 1'b0;
            hresp   <= 1'b1;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            if (response_error) begin
              state <= BUS_ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state     <= BUS_IDLE;
              hreadyout <= 1'b1;
              hrdata    <= response_data;
            end
          end
        end

        BUS_ERROR_FIRST: begin
          state     <= BUS_ERROR_LAST;
          hreadyout <= 1'b1;
        end

        default: begin
          state <= BUS_IDLE;
        end
      endcase
    end
  end

endmodule
