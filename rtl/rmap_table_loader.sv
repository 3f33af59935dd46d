// The table loader owns TABLE_ADDR and TABLE_DATA. It holds a TABLE_DATA
// access on the station chain while it drives the lanes' port 0, for one cycle
// on a write, which reaches every lane of the mask at the same edge, and until
// the read data is back on a read. It takes no new access once the core reset
// is seen, and its own registers take the later table reset, so that a table
// access it has started always reaches the SRAMs.
module rmap_table_loader
  import rmap_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  table_reset,
  input  logic                  scan_mode,

  input  logic                  station_in_valid,
  input  logic                  station_in_write,
  input  logic [7:0]            station_in_address,
  input  logic [2:0]            station_in_lane,
  input  logic [LANES-1:0]      station_in_lane_mask,
  input  logic [31:0]           station_in_data,
  output logic                  station_out_valid,
  output logic                  station_out_write,
  output logic [7:0]            station_out_address,
  output logic [2:0]            station_out_lane,
  output logic [LANES-1:0]      station_out_lane_mask,
  output logic [31:0]           station_out_data,

  output logic [LANES-1:0]      table_request,
  output logic                  table_write,
  output logic                  table_select,
  output logic [7:0]            table_word,
  output logic [31:0]           table_data,
  input  logic [32*LANES-1:0]   table_read_data
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_WRITE = 2'd1;
  localparam logic [1:0] STATE_READ  = 2'd2;

  logic [1:0]       state;
  logic [1:0]       read_step;
  logic [LANES-1:0] address_lane_mask;
  logic             taking;
  logic             address_access;
  logic             data_access;

  assign taking         = station_in_valid && !core_reset && state == STATE_IDLE;
  assign address_access = station_in_address == ADDRESS_TABLE_ADDR;
  assign data_access    = station_in_address == ADDRESS_TABLE_DATA;

  // Loader clock
  logic loader_clock;

  rmap_clock_gate u_clock_gate (
    .clock       (core_clk),
    .enable      (core_reset || table_reset || station_in_valid || station_out_valid
                  || state != STATE_IDLE),
    .test_enable (scan_mode),
    .gated_clock (loader_clock)
  );

  // TABLE_ADDR read value
  logic [31:0] address_value;

  always_comb begin
    address_value                                     = '0;
    address_value[TABLE_ADDR_WORD +: 8]               = table_word;
    address_value[TABLE_ADDR_TABLE]                   = table_select;
    address_value[TABLE_ADDR_LANE_MASK +: LANES]      = address_lane_mask;
  end

  // Read data of the addressed lane, or 0 beyond the last lane
  logic [31:0] lane_read_data;

  always_comb begin
    lane_read_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (station_out_lane == 3'(lane)) begin
        lane_read_data = table_read_data[32*lane +: 32];
      end
    end
  end

  // Read request of the addressed lane
  logic [LANES-1:0] read_request;

  always_comb begin
    read_request = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_request[lane] = station_in_lane == 3'(lane);
    end
  end

  // Sequencing and port 0
  always_ff @(posedge loader_clock) begin
    if (table_reset) begin
      state             <= STATE_IDLE;
      read_step         <= '0;
      station_out_valid <= 1'b0;
      table_request     <= '0;
      table_write       <= 1'b0;
      table_select      <= 1'b0;
      table_word        <= '0;
      address_lane_mask <= '1;
    end else begin
      station_out_valid <= 1'b0;
      table_request     <= '0;

      case (state)
        STATE_IDLE: begin
          if (taking && data_access) begin
            table_request <= station_in_write ? address_lane_mask : read_request;
            table_write   <= station_in_write;
            read_step     <= '0;
            state         <= station_in_write ? STATE_WRITE : STATE_READ;
          end else if (taking) begin
            station_out_valid <= 1'b1;
            if (address_access && station_in_write) begin
              table_word        <= station_in_data[TABLE_ADDR_WORD +: 8];
              table_select      <= station_in_data[TABLE_ADDR_TABLE];
              address_lane_mask <= station_in_data[TABLE_ADDR_LANE_MASK +: LANES];
            end
          end
        end
        STATE_WRITE: begin
          station_out_valid <= 1'b1;
          table_word        <= table_word + 1'b1;
          state             <= STATE_IDLE;
        end
        default: begin
          // The lane's data register takes the SRAM output three edges after
          // the request, so the word is taken at the fourth.
          if (read_step == 2'd3) begin
            station_out_valid <= 1'b1;
            table_word        <= table_word + 1'b1;
            state             <= STATE_IDLE;
          end else begin
            read_step <= read_step + 1'b1;
          end
        end
      endcase
    end
  end

  // Station bus
  always_ff @(posedge loader_clock) begin
    if (taking) begin
      station_out_write     <= station_in_write;
      station_out_address   <= station_in_address;
      station_out_lane      <= station_in_lane;
      station_out_lane_mask <= station_in_lane_mask;
      if (address_access && !station_in_write) begin
        station_out_data <= address_value;
      end else begin
        station_out_data <= station_in_data;
      end
    end else if (state == STATE_READ && read_step == 2'd3) begin
      station_out_data <= lane_read_data;
    end
  end

  // The write data is the held bus word, which stays put until the lanes have
  // taken it one edge after the request.
  assign table_data = station_out_data;

endmodule
