// AHB-Lite slave

module ahb_slave (
  input  logic        hclk,
  input  logic        bus_rst_n,
  input  logic        fabric_rst_n,
  input  logic        core_in_reset,
  input  logic        core_state_known,

  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        core_irq,

  output logic        request,
  output logic [10:0] request_address,
  output logic [31:0] request_data,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [31:0] IDENTITY = 32'h544D_0103;

  typedef enum logic [2:0] {
    READY,
    START,
    ISSUE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic acknowledge_h;
  logic accept;
  logic mapped;
  logic local_access;
  logic [10:0] word;
  logic [10:0] pending_address;
  logic pending_write;

  // Synchronize the acknowledge and the interrupt
  sync_bit u_acknowledge (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_h)
  );

  sync_bit u_irq (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (core_irq),
    .q     (ahb_irq)
  );

  // Decode the address phase
  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1] & (state == READY || state == ERROR_SECOND);
  assign word = ahb_haddr[12:2];

  always_comb begin
    mapped = 1'b0;
    if (word <= 11'h007) begin
      mapped = 1'b1;
    end else if (word >= 11'h008 && word <= 11'h00A) begin
      mapped = 1'b1;
    end else if (word >= 11'h00C && word <= 11'h00E) begin
      mapped = 1'b1;
    end else if (word == 11'h010) begin
      mapped = 1'b1;
    end else if (word >= 11'h100 && word <= 11'h43F) begin
      mapped = 1'b1;
    end
  end

  assign local_access = (word == 11'h000);

  // Run the data phase
  // The bus side is reset straight from hresetn, so that an access in the first cycle after
  // the reset is taken and answered. The bus deasserts hresetn on a clock edge, and from the
  // reset state with the bus idle every flop here loads its reset value again, so a release
  // near the edge cannot upset one. The crossing stays on the synchronized reset, and the
  // access waits in its data phase until that reset has ended and the core flag shows the
  // core's state again. Deciding on the flag earlier would issue a request to a core that it
  // reads as running while it is in reset, and the core could perform it after the ERROR.
  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      state <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      request <= 1'b0;
      pending_address <= 11'd0;
      pending_write <= 1'b0;
    end else begin
      case (state)
        READY, ERROR_SECOND: begin
          ahb_hresp <= 1'b0;
          ahb_hreadyout <= 1'b1;
          state <= READY;
          if (accept) begin
            if (!mapped || ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else if (local_access) begin
              ahb_hrdata <= ahb_hwrite ? ahb_hrdata : IDENTITY;
            end else if (core_in_reset) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              ahb_hreadyout <= 1'b0;
              pending_address <= word;
              pending_write <= ahb_hwrite;
              state <= START;
            end
          end
        end

        START: begin
          if (!fabric_rst_n || !core_state_known) begin
            state <= START;
          end else if (core_in_reset) begin
            ahb_hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (!acknowledge_h) begin
            state <= ISSUE;
          end
        end

        // Raise the request a cycle after the bundle loads
        // hresetn reaches these flops without a synchronizer, so where it asserts close to the
        // edge that loads the bundle, some flops can take the reset there and others only at the
        // next edge, and the bundle can hold the data bus of a master already in reset. By the
        // next edge every flop sees the reset, so such a bundle never reaches the core.
        ISSUE: begin
          if (core_in_reset) begin
            ahb_hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else begin
            request <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (core_in_reset) begin
            request <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (acknowledge_h) begin
            request <= 1'b0;
            if (response_error) begin
              ahb_hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              ahb_hrdata <= pending_write ? ahb_hrdata : response_data;
              ahb_hreadyout <= 1'b1;
              state <= READY;
            end
          end
        end

        ERROR_FIRST: begin
          ahb_hreadyout <= 1'b1;
          state <= ERROR_SECOND;
        end

        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // Hold the request bundle
  // These flops have no reset and load only as a request starts, a cycle ahead of the request
  // itself. The core never sees them change while the request is high.
  always_ff @(posedge hclk) begin
    if (state == START && fabric_rst_n && core_state_known && !core_in_reset && !acknowledge_h) begin
      request_address <= pending_address;
      request_data <= ahb_hwdata;
      request_write <= pending_write;
    end
  end

endmodule
