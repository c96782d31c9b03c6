// AXI4-Lite slave on axi_clk and the control registers on clk. The two clocks
// have aligned rising edges, so the crossing is an ordinary synchronous path:
// a toggle flop on axi_clk, compared on clk, marks the first clk cycle of each
// axi_clk cycle, and every AXI write or read acts in exactly that cycle.
// Events of the core stay in sticky status bits until they are cleared.
module top_csr #(
  parameter int NUM_TILES = 12
) (
  input  logic                 clk,
  input  logic                 axi_clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 s_axi_aresetn,
  input  logic                 scan_en,

  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  input  logic [11:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,

  output logic                 run,
  output logic [NUM_TILES-1:0] tile_enable,
  output logic [31:0]          cutoff,
  output logic [4:0]           seg_shift,

  output logic                 table_pending,
  output logic [3:0]           table_segment,
  output logic [63:0]          table_entry,
  input  logic                 table_sent,
  output logic                 cutoff_pending,
  input  logic                 cutoff_sent,
  output logic                 shift_pending,
  input  logic                 shift_sent,

  input  logic                 busy,
  input  logic                 error_event,
  input  logic                 pair_count_enable,
  input  logic [6:0]           pair_count
);

  localparam logic [31:0] ID_VALUE = 32'h4D53_4D01;

  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_CTRL = 10'd1;
  localparam logic [9:0] REG_TILE_EN = 10'd2;
  localparam logic [9:0] REG_CUTOFF = 10'd3;
  localparam logic [9:0] REG_SEG_SHIFT = 10'd4;
  localparam logic [9:0] REG_TABLE_INDEX = 10'd5;
  localparam logic [9:0] REG_TABLE_DATA = 10'd6;
  localparam logic [9:0] REG_STATUS = 10'd7;
  localparam logic [9:0] REG_PAIRS_LO = 10'd8;
  localparam logic [9:0] REG_PAIRS_HI = 10'd9;
  localparam logic [9:0] REG_BUSY_CYCLES = 10'd10;
  localparam logic [9:0] REG_COUNT_CLEAR = 10'd11;

  // AXI side
  logic        axi_phase;
  logic        write_ready;
  logic        write_take;
  logic        write_request;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_hold;
  logic        read_ready;
  logic        read_take;
  logic        read_request;
  logic [9:0]  read_address;
  logic        axi_write_clk;
  logic        axi_read_clk;
  logic        axi_data_clk;

  // Core side
  logic        core_ok;
  logic        map_rst_stage;
  logic        map_rst_n;
  logic        phase_seen;
  logic        first_cycle;
  logic        write_enable;
  logic        read_enable;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic [4:0]  table_index;
  logic [31:0] lower_half;
  logic        done;
  logic        error;
  logic        busy_q;
  logic        done_now;
  logic        count_clear;
  logic [15:0] pairs_low;
  logic        pairs_low_carry;
  logic [15:0] pairs_middle;
  logic        pairs_middle_carry;
  logic [31:0] pairs_high;
  logic [15:0] pairs_middle_read;
  logic        pairs_high_due;
  logic [31:0] pairs_high_held;
  logic [15:0] busy_low;
  logic        busy_carry;
  logic [15:0] busy_high;
  logic [16:0] pairs_sum;
  logic        pair_add_valid;
  logic [6:0]  pair_add;
  logic [31:0] tile_enable_merged;
  logic        config_clk;
  logic        pairs_clk;
  logic        busy_clk;
  logic        read_clk;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] value, input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge[8*b +: 8] = strobe[b] ? value[8*b +: 8] : old[8*b +: 8];
    end
  endfunction

  // Phase toggle
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
    end
  end

  // The flag that opens the ready outputs samples the core reset's pin
  // register on axi_clk, so the readies leave from axi_clk flops and keep
  // their output budget. A clk flop here would launch in the middle of an
  // axi_clk cycle and leave the readies no time against it.
  always_ff @(posedge axi_clk) begin
    core_ok <= port_rst_n;
  end

  // Write channel, address and data taken together. A TABLE_DATA write waits
  // while the previous table entry is still waiting for its broadcast.
  assign write_hold = table_pending & (s_axi_awaddr[11:2] == REG_TABLE_DATA);
  assign write_take = write_ready & core_ok & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      write_ready <= 1'b0;
      write_request <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_request <= write_take;
      if (write_take) begin
        write_ready <= 1'b0;
      end else if (s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !write_request && !write_hold) begin
        write_ready <= 1'b1;
      end
      if (write_take) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  msm_icg u_gate_axi_write (
    .clk         (axi_clk),
    .enable      (write_take | ~s_axi_aresetn),
    .test_enable (scan_en),
    .gated_clk   (axi_write_clk)
  );

  always_ff @(posedge axi_write_clk) begin
    write_address <= s_axi_awaddr[11:2];
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  // The ready outputs fall after the first axi_clk edge at which the pin
  // register is low, and rise again one axi_clk cycle after it is high.
  assign s_axi_awready = write_ready & core_ok;
  assign s_axi_wready = write_ready & core_ok;
  assign s_axi_bresp = 2'b00;

  // Read channel
  assign read_take = read_ready & core_ok & s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      read_ready <= 1'b0;
      read_request <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_request <= read_take;
      if (read_take) begin
        read_ready <= 1'b0;
      end else if (s_axi_arvalid && !s_axi_rvalid && !read_request) begin
        read_ready <= 1'b1;
      end
      if (read_request) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  msm_icg u_gate_axi_read (
    .clk         (axi_clk),
    .enable      (read_take | ~s_axi_aresetn),
    .test_enable (scan_en),
    .gated_clk   (axi_read_clk)
  );

  always_ff @(posedge axi_read_clk) begin
    read_address <= s_axi_araddr[11:2];
  end

  msm_icg u_gate_axi_data (
    .clk         (axi_clk),
    .enable      (read_request | ~s_axi_aresetn),
    .test_enable (scan_en),
    .gated_clk   (axi_data_clk)
  );

  always_ff @(posedge axi_data_clk) begin
    s_axi_rdata <= read_data;
  end

  assign s_axi_arready = read_ready & core_ok;
  assign s_axi_rresp = 2'b00;

  // Register map reset
  // The register map takes the hub's reset two clk cycles later. core_ok
  // samples the pin register only at axi_clk edges, so the readies can stay
  // high for one axi_clk cycle after it falls, and a transfer taken then
  // acts in the clk cycle after its handshake. The delay keeps that action
  // ahead of the register map's reset in either phase of clk against axi_clk.
  always_ff @(posedge clk) begin
    map_rst_stage <= rst_n;
    map_rst_n <= map_rst_stage;
  end

  // One clk cycle per AXI transfer
  // The phase follower has no reset, so it is right in the first cycle after
  // every handshake, also around the core reset.
  always_ff @(posedge clk) begin
    phase_seen <= axi_phase;
  end

  assign first_cycle = axi_phase ^ phase_seen;
  assign write_enable = write_request & first_cycle;
  assign read_enable = read_request & first_cycle;

  // Control registers
  assign tile_enable_merged = merge({{(32 - NUM_TILES){1'b0}}, tile_enable}, write_data, write_strobe);

  msm_icg u_gate_config (
    .clk         (clk),
    .enable      (write_enable | ~map_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!map_rst_n) begin
      run <= 1'b0;
      tile_enable <= '1;
      cutoff <= 32'd0;
      seg_shift <= 5'd0;
      table_index <= 5'd0;
      lower_half <= 32'd0;
      table_segment <= 4'd0;
      table_entry <= 64'd0;
    end else begin
      case (write_address)
        REG_CTRL: begin
          if (write_strobe[0]) begin
            run <= write_data[0];
          end
        end
        REG_TILE_EN: begin
          tile_enable <= tile_enable_merged[NUM_TILES-1:0];
        end
        REG_CUTOFF: begin
          cutoff <= merge(cutoff, write_data, write_strobe);
        end
        REG_SEG_SHIFT: begin
          if (write_strobe[0]) begin
            seg_shift <= write_data[4:0];
          end
        end
        REG_TABLE_INDEX: begin
          if (write_strobe[0]) begin
            table_index <= write_data[4:0];
          end
        end
        REG_TABLE_DATA: begin
          table_index <= table_index + 5'd1;
          if (table_index[0]) begin
            table_segment <= table_index[4:1];
            table_entry <= {merge(table_entry[63:32], write_data, write_strobe), lower_half};
          end else begin
            lower_half <= merge(lower_half, write_data, write_strobe);
          end
        end
        default: ;
      endcase
    end
  end

  // Broadcasts waiting for the sequencer
  always_ff @(posedge clk) begin
    if (!map_rst_n) begin
      table_pending <= 1'b0;
      cutoff_pending <= 1'b0;
      shift_pending <= 1'b0;
    end else begin
      table_pending <= (write_enable && write_address == REG_TABLE_DATA && table_index[0]) | (table_pending & ~table_sent);
      cutoff_pending <= (write_enable && write_address == REG_CUTOFF) | (cutoff_pending & ~cutoff_sent);
      shift_pending <= (write_enable && write_address == REG_SEG_SHIFT) | (shift_pending & ~shift_sent);
    end
  end

  // Status
  assign count_clear = write_enable && write_address == REG_COUNT_CLEAR && write_strobe[0] && write_data[0];

  always_ff @(posedge clk) begin
    if (!map_rst_n) begin
      busy_q <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      busy_q <= busy;
      if (busy_q && !busy) begin
        done <= 1'b1;
      end else if (write_enable && write_address == REG_STATUS && write_strobe[0] && write_data[1]) begin
        done <= 1'b0;
      end
      if (error_event) begin
        error <= 1'b1;
      end else if (write_enable && write_address == REG_STATUS && write_strobe[0] && write_data[2]) begin
        error <= 1'b0;
      end
    end
  end

  // DONE is set one cycle after BUSY falls, so a read in that cycle takes
  // the fall itself.
  assign done_now = busy_q & ~busy;

  // Pair counter in three parts. The low part takes each neighbor's count,
  // and a carry out of a part reaches the next part one cycle later, so a
  // read adds the carries still on their way. A carry into the upper part
  // leaves the middle part at zero, so the two never wait at once.
  always_ff @(posedge clk) begin
    if (!map_rst_n) begin
      pair_add_valid <= 1'b0;
    end else begin
      pair_add_valid <= pair_count_enable;
    end
    pair_add <= pair_count;
  end

  assign pairs_sum = {1'b0, pairs_low} + {10'd0, pair_add_valid ? pair_add : 7'd0};

  msm_icg u_gate_pairs (
    .clk         (clk),
    .enable      (pair_add_valid | pairs_low_carry | pairs_middle_carry | count_clear | ~map_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pairs_clk)
  );

  always_ff @(posedge pairs_clk) begin
    if (!map_rst_n || count_clear) begin
      pairs_low <= 16'd0;
      pairs_low_carry <= 1'b0;
      pairs_middle <= 16'd0;
      pairs_middle_carry <= 1'b0;
      pairs_high <= 32'd0;
    end else begin
      pairs_low <= pairs_sum[15:0];
      pairs_low_carry <= pairs_sum[16];
      pairs_middle <= pairs_middle + {15'd0, pairs_low_carry};
      pairs_middle_carry <= pairs_low_carry & (pairs_middle == 16'hFFFF);
      pairs_high <= pairs_high + {31'd0, pairs_middle_carry};
    end
  end

  assign pairs_middle_read = pairs_middle + {15'd0, pairs_low_carry};
  assign pairs_high_due = pairs_middle_carry | (pairs_low_carry & (pairs_middle == 16'hFFFF));

  // Busy cycles, saturating, in two parts with the carry registered between
  // them. The count stops where both parts are all ones, and a read adds the
  // carry on its way.
  msm_icg u_gate_busy (
    .clk         (clk),
    .enable      (busy | busy_carry | count_clear | ~map_rst_n),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (!map_rst_n || count_clear) begin
      busy_low <= 16'd0;
      busy_carry <= 1'b0;
      busy_high <= 16'd0;
    end else begin
      busy_carry <= 1'b0;
      if (busy && !(busy_low == 16'hFFFF && busy_high == 16'hFFFF)) begin
        busy_low <= busy_low + 16'd1;
        busy_carry <= busy_low == 16'hFFFF;
      end
      busy_high <= busy_high + {15'd0, busy_carry};
    end
  end

  // Register reads
  always_comb begin
    read_value = 32'd0;
    case (read_address)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {31'd0, run};
      REG_TILE_EN: read_value = {{(32 - NUM_TILES){1'b0}}, tile_enable};
      REG_CUTOFF: read_value = cutoff;
      REG_SEG_SHIFT: read_value = {27'd0, seg_shift};
      REG_TABLE_INDEX: read_value = {27'd0, table_index};
      REG_STATUS: read_value = {29'd0, error, done | done_now, busy};
      REG_PAIRS_LO: read_value = {pairs_middle_read, pairs_low};
      REG_PAIRS_HI: read_value = pairs_high_held;
      REG_BUSY_CYCLES: read_value = {busy_high + {15'd0, busy_carry}, busy_low};
      default: read_value = 32'd0;
    endcase
  end

  msm_icg u_gate_read (
    .clk         (clk),
    .enable      (read_enable | ~map_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!map_rst_n) begin
      read_data <= 32'd0;
      pairs_high_held <= 32'd0;
    end else begin
      read_data <= read_value;
      if (read_address == REG_PAIRS_LO) begin
        pairs_high_held <= pairs_high + {31'd0, pairs_high_due};
      end
    end
  end

endmodule
