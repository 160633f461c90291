// Warp row builder and map port
// A line token carries the line's y and, on its x, the y expected for the next line. From the line's first
// position the two map rows around that hint are read (32 reads) and interpolated in y into the back bank, which
// keeps the y it was built for and a built flag. The next token copies the back bank into the front bank, which
// the warp reads, when the flag is set and the y matches, and otherwise has the row built in the lead-in and
// copied when it ends. Configuration accesses share the macro's port, and a map write is a read-modify-write.
module bcc_warp_row
  import bcc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       position_s1,
  input  logic                       token,
  input  logic [15:0]                token_y,
  input  logic [15:0]                hint_y,
  input  logic [2:0]                 y_shift,
  input  logic                       ctrl_write,
  input  logic                       map_request,
  input  logic                       map_write,
  input  logic [7:0]                 map_index,
  input  logic [31:0]                map_wdata,
  input  logic [3:0]                 map_wstrb,
  output logic                       map_done,
  output logic [31:0]                map_rdata,
  output logic [MAP_NODES-1:0][15:0] row_dx,
  output logic [MAP_NODES-1:0][15:0] row_dy
);

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_CELL,
    LOAD_FRAC,
    LOAD_READ
  } load_state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_DATA,
    ACCESS_WRITE
  } access_state_t;

  function automatic logic signed [15:0] sat16(input logic signed [28:0] value);
    if (value > 29'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -29'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Build decision
  // A token stops a build that is still running. When no matching row is ready it starts the lead-in build,
  // one cycle late when an access waits for the port, so that the access goes first.
  load_state_t   load_state;
  access_state_t access_state;
  logic          building;
  logic          build_ahead;
  logic          build_stale;
  logic          back_built;
  logic          ahead_armed;
  logic          lead_pending;
  logic          front_load;
  logic [15:0]   hint_q;
  logic [15:0]   y_q;
  logic [2:0]    shift_q;

  logic          map_written;
  logic          clear_now;
  logic          token_match;
  logic          stop;
  logic          access_waiting;
  logic          lead_wanted;
  logic          start_lead;
  logic          start_ahead;
  logic          load_go;
  logic          node_last;
  logic          build_end;
  logic          copy;

  assign map_written = map_done && map_write;
  assign clear_now = map_written || ctrl_write;
  assign token_match = back_built && y_q == token_y && !clear_now;
  assign stop = token && building;
  assign access_waiting = access_state == ACCESS_IDLE && map_request && !map_done;
  assign lead_wanted = (token && !token_match) || lead_pending;
  assign start_lead = lead_wanted && !access_waiting;
  assign start_ahead = ahead_armed && position_s1;
  assign load_go = start_lead || start_ahead;
  assign build_end = building && node_last;
  assign copy = (token && token_match) || front_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building <= 1'b0;
      build_ahead <= 1'b0;
      build_stale <= 1'b0;
      back_built <= 1'b0;
      ahead_armed <= 1'b0;
      lead_pending <= 1'b0;
      front_load <= 1'b0;
    end else begin
      if (load_go) begin
        building <= 1'b1;
        build_ahead <= start_ahead;
      end else if (stop || build_end) begin
        building <= 1'b0;
      end

      if (load_go) begin
        build_stale <= clear_now;
      end else if (clear_now) begin
        build_stale <= 1'b1;
      end

      // A clear also wins over a build that ends in the same cycle
      if (token || load_go || clear_now) begin
        back_built <= 1'b0;
      end else if (build_end && build_ahead && !build_stale) begin
        back_built <= 1'b1;
      end

      if (token) begin
        ahead_armed <= 1'b1;
      end else if (position_s1) begin
        ahead_armed <= 1'b0;
      end

      lead_pending <= lead_wanted && !start_lead;
      front_load <= build_end && !build_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (token) begin
      hint_q <= hint_y;
    end
    if (token && !token_match) begin
      y_q <= token_y;
    end else if (start_ahead) begin
      y_q <= hint_q;
    end
    if (load_go) begin
      shift_q <= y_shift;
    end
  end

  // Load sequence
  logic [4:0]  read_count;
  logic [9:0]  cell_full;
  logic [3:0]  cell_q;
  logic [15:0] frac_q;
  logic        load_issue;

  assign load_issue = load_state == LOAD_READ && !stop;
  assign cell_full = 10'(y_q >> (4'd6 + 4'(shift_q)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      read_count <= 5'd0;
    end else if (load_go) begin
      load_state <= LOAD_CELL;
      read_count <= 5'd0;
    end else if (stop) begin
      load_state <= LOAD_IDLE;
    end else begin
      case (load_state)
        LOAD_CELL: begin
          load_state <= LOAD_FRAC;
        end
        LOAD_FRAC: begin
          load_state <= LOAD_READ;
        end
        LOAD_READ: begin
          read_count <= read_count + 5'd1;
          if (read_count == 5'd31) begin
            load_state <= LOAD_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load_state == LOAD_CELL) begin
      cell_q <= (cell_full > 10'd14) ? 4'd14 : cell_full[3:0];
    end
    if (load_state == LOAD_FRAC) begin
      frac_q <= y_q - (16'(cell_q) << (4'd6 + 4'(shift_q)));
    end
  end

  // Configuration access
  // A new access waits while a build starts or reads. The write half of an access already under way may still
  // go in the two cycles before the first read, so it never waits for a build.
  logic          port_free;
  logic          write_free;
  logic          access_issue;
  logic          access_write_issue;
  logic [31:0]   merged;

  assign port_free = (load_state == LOAD_IDLE || stop) && !load_go;
  assign write_free = load_state != LOAD_READ || stop;
  assign access_issue = access_state == ACCESS_IDLE && map_request && !map_done && port_free;
  assign access_write_issue = access_state == ACCESS_WRITE && write_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      map_done <= 1'b0;
    end else begin
      map_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_issue) begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          access_state <= ACCESS_DATA;
        end
        ACCESS_DATA: begin
          if (map_write) begin
            access_state <= ACCESS_WRITE;
          end else begin
            access_state <= ACCESS_IDLE;
            map_done <= 1'b1;
          end
        end
        ACCESS_WRITE: begin
          if (write_free) begin
            access_state <= ACCESS_IDLE;
            map_done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Map port
  logic        port_access;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_wdata;
  logic [31:0] map_word;

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_merge
    assign merged[8*byte_index +: 8] = map_wstrb[byte_index] ? map_wdata[8*byte_index +: 8]
                                                             : map_word[8*byte_index +: 8];
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_DATA) begin
      map_rdata <= map_write ? merged : map_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_access <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_access <= load_issue || access_issue || access_write_issue;
      port_write <= access_write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      port_address <= {cell_q + 4'(read_count[0]), read_count[4:1]};
    end else if (access_issue || access_write_issue) begin
      port_address <= map_index;
    end
    if (access_write_issue) begin
      port_wdata <= map_rdata;
    end
  end

  bcc_ram_256x32 u_map (
    .clk         (clk),
    .test_enable (scan_en),
    .access      (port_access),
    .write       (port_write),
    .address     (port_address),
    .write_data  (port_wdata),
    .read_data   (map_word)
  );

  // Node pairs
  // The word of row cy is held until the word of row cy + 1 arrives. The pair is then interpolated for dx
  // and dy in two cycles, which keeps pace with one pair every two reads. A stopped build is flushed from
  // here to the node register, so none of its nodes lands after the next build has started.
  logic       read_pending;
  logic       read_arrived;
  logic [4:0] pending_count;
  logic [4:0] arrived_count;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      read_pending <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_pending <= load_issue;
      read_arrived <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      pending_count <= read_count;
    end
    if (read_pending) begin
      arrived_count <= pending_count;
    end
  end

  logic [31:0] upper_word;
  logic [31:0] pair_upper;
  logic [31:0] pair_lower;
  logic [3:0]  pair_node;
  logic [1:0]  pair_step;

  always_ff @(posedge clk) begin
    if (read_arrived && !arrived_count[0]) begin
      upper_word <= map_word;
    end
    if (read_arrived && arrived_count[0]) begin
      pair_upper <= upper_word;
      pair_lower <= map_word;
      pair_node <= arrived_count[4:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      pair_step <= 2'd0;
    end else if (read_arrived && arrived_count[0]) begin
      pair_step <= 2'd1;
    end else if (pair_step == 2'd1) begin
      pair_step <= 2'd2;
    end else begin
      pair_step <= 2'd0;
    end
  end

  // y interpolation
  logic               mul_valid;
  logic               mul_comp;
  logic [3:0]         mul_node;
  logic signed [15:0] mul_base;
  logic signed [16:0] mul_slope;
  logic signed [15:0] upper_value;
  logic signed [15:0] lower_value;

  assign upper_value = (pair_step == 2'd2) ? pair_upper[31:16] : pair_upper[15:0];
  assign lower_value = (pair_step == 2'd2) ? pair_lower[31:16] : pair_lower[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= pair_step != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_step != 2'd0) begin
      mul_comp <= pair_step == 2'd2;
      mul_node <= pair_node;
      mul_base <= upper_value;
      mul_slope <= 17'(lower_value) - 17'(upper_value);
    end
  end

  logic               product_valid;
  logic               product_comp;
  logic [3:0]         product_node;
  logic signed [15:0] product_base;
  logic signed [24:0] product_low;
  logic signed [24:0] product_high;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= mul_valid;
    end
  end

  logic [24:0] mul_low;
  logic [24:0] mul_high;

  bcc_multiply #(
    .A_WIDTH (17),
    .B_WIDTH (8)
  ) u_mul_low (
    .a       (mul_slope),
    .b       (frac_q[7:0]),
    .product (mul_low)
  );

  bcc_multiply #(
    .A_WIDTH (17),
    .B_WIDTH (8)
  ) u_mul_high (
    .a       (mul_slope),
    .b       (frac_q[15:8]),
    .product (mul_high)
  );

  always_ff @(posedge clk) begin
    if (mul_valid) begin
      product_comp <= mul_comp;
      product_node <= mul_node;
      product_base <= mul_base;
      product_low <= mul_low;
      product_high <= mul_high;
    end
  end

  // The sum of the halves and the shift by the row pitch take a stage each
  logic               sum_valid;
  logic               sum_comp;
  logic [3:0]         sum_node;
  logic signed [15:0] sum_base;
  logic signed [33:0] product_sum;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  logic [33:0] low_word;
  logic [33:0] high_word;
  logic [33:0] round_word;
  logic [33:0] save_sum;
  logic [33:0] save_carry;
  logic [33:0] product_total;

  assign low_word = 34'(product_low);
  assign high_word = 34'(product_high) << 8;
  assign round_word = 34'd1 << (4'd5 + 4'(shift_q));
  assign save_sum = low_word ^ high_word ^ round_word;
  assign save_carry = ((low_word & high_word) | (low_word & round_word) | (high_word & round_word)) << 1;

  bcc_prefix_add #(
    .WIDTH (34)
  ) u_product_add (
    .a        (save_sum),
    .b        (save_carry),
    .carry_in (1'b0),
    .sum      (product_total)
  );

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_comp <= product_comp;
      sum_node <= product_node;
      sum_base <= product_base;
      product_sum <= product_total;
    end
  end

  logic               scaled_valid;
  logic               scaled_comp;
  logic [3:0]         scaled_node;
  logic signed [15:0] scaled_base;
  logic signed [27:0] scaled_step;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      scaled_comp <= sum_comp;
      scaled_node <= sum_node;
      scaled_base <= sum_base;
      scaled_step <= 28'(product_sum >>> (4'd6 + 4'(shift_q)));
    end
  end

  // Node write
  logic               node_valid;
  logic               node_comp;
  logic [3:0]         node_index;
  logic signed [15:0] node_value;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= scaled_valid;
    end
  end

  logic signed [28:0] node_sum;

  bcc_prefix_add #(
    .WIDTH (29)
  ) u_node_add (
    .a        (29'(scaled_base)),
    .b        (29'(scaled_step)),
    .carry_in (1'b0),
    .sum      (node_sum)
  );

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      node_comp <= scaled_comp;
      node_index <= scaled_node;
      node_value <= sat16(node_sum);
    end
  end

  assign node_last = node_valid && node_comp && node_index == 4'(MAP_NODES - 1);

  // Back bank
  // The back bank changes only on a node write, so its entry gates hang behind one gate on node_valid.
  logic                       row_clk;
  logic [MAP_NODES-1:0][15:0] back_dx;
  logic [MAP_NODES-1:0][15:0] back_dy;

  bcc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (node_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (node_valid) begin
      if (node_comp) begin
        back_dy[node_index] <= node_value;
      end else begin
        back_dx[node_index] <= node_value;
      end
    end
  end

  // Front bank, read by the warp
  always_ff @(posedge clk) begin
    if (copy) begin
      row_dx <= back_dx;
      row_dy <= back_dy;
    end
  end

  // Front bank held while a line runs
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(copy && position_s1));
      assert (!(position_s1 && (lead_pending || front_load || (building && !build_ahead))));
      assert (!(token && position_s1));
    end
  end

endmodule
