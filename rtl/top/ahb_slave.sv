// AHB-Lite subordinate

module ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic [7:2]  register_address,
  input  logic        register_used,
  input  logic [1:0]  register_kind,
  input  logic [31:0] register_read_data,
  output logic        write_valid,
  output logic [7:2]  write_address,
  output logic [31:0] write_data,

  input  logic        core_in_reset,
  input  logic        seed_complete,
  output logic        seed_clear,
  output logic        request_launch,
  output logic [1:0]  request_kind,
  input  logic        request_idle,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [24:0] response_data
);

  // Register kinds
  localparam logic [1:0] KIND_FABRIC  = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd1;
  localparam logic [1:0] KIND_SEED    = 2'd2;
  localparam logic [1:0] KIND_STATUS  = 2'd3;

  // Request kinds
  localparam logic [1:0] REQUEST_APPLY  = 2'd0;
  localparam logic [1:0] REQUEST_START  = 2'd1;
  localparam logic [1:0] REQUEST_SEED   = 2'd2;
  localparam logic [1:0] REQUEST_STATUS = 2'd3;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_CORE,
    PHASE_PENDING,
    PHASE_ERROR
  } phase_t;

  phase_t     phase;
  logic [7:2] data_address;
  logic [1:0] data_kind;
  logic       data_crossing;

  logic       transfer;
  logic       address_legal;
  logic       address_core;
  logic       address_crossing;
  logic       command_legal;
  logic       launch_refused;
  logic       ready_held;
  logic       error_held;

  // Decode the address phase
  assign register_address = haddr[7:2];
  assign transfer = hsel & hready & ((htrans == 2'b10) | (htrans == 2'b11));
  assign address_legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (haddr[31:8] == 24'h0) & register_used;
  assign address_core = register_kind != KIND_FABRIC;
  assign address_crossing = ((register_kind == KIND_COMMAND) & hwrite)
                          | ((register_kind == KIND_SEED) & hwrite)
                          | ((register_kind == KIND_STATUS) & ~hwrite);

  // Write fabric registers at the end of the data phase
  assign write_valid = phase == PHASE_WRITE;
  assign write_address = data_address;
  assign write_data = hwdata;

  // Check a core-side access once its write data is on the bus. The check
  // waits for an idle handshake, so that after a fabric reset the core reset
  // flag has passed its synchronizer.
  assign command_legal = (hwdata[1:0] == 2'b01) | (hwdata[1:0] == 2'b10);
  assign launch_refused = core_in_reset
                        | (data_crossing & (data_kind == KIND_COMMAND) & ~command_legal)
                        | (data_crossing & (data_kind == KIND_SEED) & ~seed_complete);

  always_comb begin
    case (data_kind)
      KIND_COMMAND: request_kind = hwdata[0] ? REQUEST_APPLY : REQUEST_START;
      KIND_SEED:    request_kind = REQUEST_SEED;
      default:      request_kind = REQUEST_STATUS;
    endcase
  end

  assign request_launch = (phase == PHASE_CORE) & request_idle & ~launch_refused & data_crossing;
  assign seed_clear = (phase == PHASE_PENDING) & response_valid & ~response_error & (data_kind == KIND_SEED);

  // The reset input asserts asynchronously, so the response is ready and
  // OKAY from the moment the fabric reset falls, not from the next edge.
  assign hreadyout = ready_held | ~rst_n;
  assign hresp = error_held & rst_n;

  // Data phase and response
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      ready_held <= 1'b1;
      error_held <= 1'b0;
    end else begin
      case (phase)
        PHASE_CORE: begin
          if (request_idle) begin
            if (launch_refused) begin
              phase <= PHASE_ERROR;
              error_held <= 1'b1;
            end else if (data_crossing) begin
              phase <= PHASE_PENDING;
            end else begin
              phase <= PHASE_IDLE;
              ready_held <= 1'b1;
            end
          end
        end

        PHASE_PENDING: begin
          if (response_valid) begin
            if (response_error) begin
              phase <= PHASE_ERROR;
              error_held <= 1'b1;
            end else begin
              phase <= PHASE_IDLE;
              ready_held <= 1'b1;
            end
          end
        end

        // Go on to the second ERROR cycle
        PHASE_ERROR: begin
          phase <= PHASE_IDLE;
          ready_held <= 1'b1;
        end

        default: begin
          error_held <= 1'b0;
          if (transfer) begin
            if (!address_legal) begin
              phase <= PHASE_ERROR;
              ready_held <= 1'b0;
              error_held <= 1'b1;
            end else if (address_core) begin
              phase <= PHASE_CORE;
              ready_held <= 1'b0;
            end else if (hwrite) begin
              phase <= PHASE_WRITE;
            end else begin
              phase <= PHASE_IDLE;
            end
          end else begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Address and read data of the data phase
  always_ff @(posedge hclk) begin
    if ((phase != PHASE_CORE) && (phase != PHASE_PENDING) && (phase != PHASE_ERROR) && transfer) begin
      data_address <= haddr[7:2];
      data_kind <= register_kind;
      data_crossing <= address_crossing;
    end
  end

  always_ff @(posedge hclk) begin
    if ((phase == PHASE_PENDING) && response_valid) begin
      hrdata <= {7'h0, response_data};
    end else if (phase == PHASE_CORE) begin
      hrdata <= 32'h0;
    end else if ((phase == PHASE_IDLE || phase == PHASE_WRITE) && transfer && !hwrite) begin
      hrdata <= register_read_data;
    end
  end

endmodule
