// Index and weight broadcast

module bp_index_gen #(
  parameter int PARTS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Slots from the sweep
  input  logic                      run_active,
  output logic                      slot_ready,
  input  logic [9:0]                slot_k,
  input  logic                      slot_valid,
  input  logic                      slot_select,
  input  logic                      slot_half,
  input  logic [7:0]                radius_even,
  input  logic [7:0]                radius_odd,
  input  logic                      write_slot,

  // Broadcast to the partitions
  output logic [PARTS-1:0]          idx_hold,
  output logic [PARTS-1:0][8:0]     idx_even_index,
  output logic [PARTS-1:0][7:0]     idx_even_weight,
  output logic [PARTS-1:0][8:0]     idx_odd_index,
  output logic [PARTS-1:0][7:0]     idx_odd_weight,
  output logic                      tag_valid,
  output logic                      tag_select,
  output logic                      tag_half,
  output logic                      psum_valid,

  // Cosine table port
  input  logic                      cos_req,
  input  logic                      cos_write,
  input  logic [7:0]                cos_addr,
  input  logic [31:0]               cos_wdata,
  output logic                      cos_ack,
  output logic [31:0]               cos_rdata
);

  // Slots in flight between the sweep and stage A. Five is the least that
  // keeps the queue from running dry after a write slot, given the three
  // cycles of the table read.
  localparam int DEPTH = 5;
  localparam logic [24:0] CENTRE = 25'd16744448;

  typedef struct packed {
    logic        negate;
    logic        half;
    logic        select;
    logic        valid;
    logic [16:0] value;
    logic [18:0] triple;
  } entry_t;

  // Table address and sign rules
  logic [7:0] table_addr;
  logic       zero;
  logic       negate;

  assign table_addr = slot_k[8] ? 8'd0 - slot_k[7:0] : slot_k[7:0];
  assign zero = slot_k[8] && slot_k[7:0] == 8'd0;
  assign negate = slot_k[9] ^ slot_k[8];

  // Share the table with the register port
  logic        cos_issue;
  logic        cos_pending;
  logic        cos_armed;
  logic [3:1]  cos_delay;
  logic        table_men;
  logic        table_wen;
  logic [7:0]  table_port_addr;
  logic [31:0] table_din;
  logic [31:0] table_dout;

  assign cos_issue = cos_req && cos_armed && !cos_pending && !run_active;
  assign table_men = (slot_ready && run_active) || cos_issue;
  assign table_wen = cos_issue && cos_write;

  // Steer APB data into the table only when an access is issued
  // The address, data and direction come from the APB domain and are stable only
  // while the synchronised request stands, so nothing else may capture them.
  assign table_port_addr = cos_issue ? cos_addr : table_addr;
  assign table_din = cos_issue ? cos_wdata : 32'd0;

  bp_sram_256x32 u_table (
    .clk  (clk),
    .men  (table_men),
    .wen  (table_wen),
    .addr (table_port_addr),
    .din  (table_din),
    .dout (table_dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_pending <= 1'b0;
      cos_armed <= 1'b0;
      cos_delay <= '0;
    end else begin
      cos_delay <= {cos_delay[2:1], cos_issue};
      if (cos_issue) begin
        cos_pending <= 1'b1;
      end else if (cos_delay[3]) begin
        cos_pending <= 1'b0;
      end
      if (cos_issue) begin
        cos_armed <= 1'b0;
      end else if (!cos_req) begin
        cos_armed <= 1'b1;
      end

      // Check that the register port waits for an idle sweep
      assert (!(cos_pending && run_active)) else $error("cosine table access still pending when the run starts");
    end
  end

  assign cos_ack = cos_delay[3];
  assign cos_rdata = table_dout;

  // Carry the slot alongside the table read
  logic [3:1] issue_delay;
  logic [3:1] valid_delay;
  logic [3:1] select_delay;
  logic [3:1] half_delay;
  logic [3:1] zero_delay;
  logic [3:1] negate_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_delay <= '0;
      valid_delay <= '0;
    end else begin
      issue_delay <= {issue_delay[2:1], slot_ready};
      valid_delay <= {valid_delay[2:1], slot_ready && slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    select_delay <= {select_delay[2:1], slot_select};
    half_delay <= {half_delay[2:1], slot_half};
    zero_delay <= {zero_delay[2:1], zero};
    negate_delay <= {negate_delay[2:1], negate};
  end

  // Queue the table values
  // A write slot stops the stages after the queue for one cycle while the
  // table read runs on, and the queue takes up the difference. The pointers
  // are one-hot so that no read can fall past the last entry.
  entry_t [DEPTH-1:0] queue;
  entry_t             arriving;
  entry_t             head;
  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   read_select;
  logic [2:0]         queue_count;
  logic [2:0]         credit_used;
  logic               pop;
  logic               primed;

  assign arriving.negate = negate_delay[3];
  assign arriving.half = half_delay[3];
  assign arriving.select = select_delay[3];
  assign arriving.valid = valid_delay[3];
  assign arriving.value = zero_delay[3] ? 17'd0 : table_dout[16:0];
  assign arriving.triple = {2'd0, arriving.value} + {1'b0, arriving.value, 1'b0};

  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | (queue[entry] & {$bits(entry_t){read_select[entry]}});
    end
  end

  assign pop = !write_slot && queue_count != 3'd0;
  assign slot_ready = credit_used < 3'(DEPTH);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (issue_delay[3] && write_select[entry]) begin
        queue[entry] <= arriving;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      queue_count <= '0;
      credit_used <= '0;
      primed <= 1'b0;
    end else begin
      if (issue_delay[3]) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        primed <= 1'b1;
      end
      queue_count <= queue_count + 3'(issue_delay[3]) - 3'(pop);
      credit_used <= credit_used + 3'(slot_ready) - 3'(pop);

      // Check that no slot is lost once the chain runs
      assert (!primed || write_slot || queue_count != 3'd0) else $error("slot queue ran dry");
      assert (queue_count <= 3'(DEPTH)) else $error("slot queue overflow");
    end
  end

  // Stage A: pick multiples of the table value
  // Each pair of radius bits picks 0, T, 2T or 3T, with 3T queued beside T,
  // so that no stage of the product holds more than one addition.
  function automatic logic [18:0] pick(logic [1:0] digit, logic [16:0] value, logic [18:0] triple);
    case (digit)
      2'd0: return 19'd0;
      2'd1: return {2'd0, value};
      2'd2: return {1'b0, value, 1'b0};
      default: return triple;
    endcase
  endfunction

  logic             a_valid;
  logic             a_select;
  logic             a_half;
  logic             a_negate;
  logic [3:0][18:0] a_even;
  logic [3:0][18:0] a_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (!write_slot) begin
      a_valid <= pop && head.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!write_slot) begin
      a_select <= head.select;
      a_half <= head.half;
      a_negate <= head.negate;
      for (int digit = 0; digit < 4; digit++) begin
        a_even[digit] <= pick(radius_even[2*digit +: 2], head.value, head.triple);
        a_odd[digit] <= pick(radius_odd[2*digit +: 2], head.value, head.triple);
      end
    end
  end

  // Stage B: low and high halves of the product
  logic        b_valid;
  logic        b_select;
  logic        b_half;
  logic        b_negate;
  logic [20:0] b_even_low;
  logic [20:0] b_even_high;
  logic [20:0] b_odd_low;
  logic [20:0] b_odd_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (!write_slot) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!write_slot) begin
      b_select <= a_select;
      b_half <= a_half;
      b_negate <= a_negate;
      b_even_low <= {2'd0, a_even[0]} + {a_even[1], 2'd0};
      b_even_high <= {2'd0, a_even[2]} + {a_even[3], 2'd0};
      b_odd_low <= {2'd0, a_odd[0]} + {a_odd[1], 2'd0};
      b_odd_high <= {2'd0, a_odd[2]} + {a_odd[3], 2'd0};
    end
  end

  // Stage C: product of radius and table value
  logic        c_valid;
  logic        c_select;
  logic        c_half;
  logic        c_negate;
  logic [24:0] c_even_product;
  logic [24:0] c_odd_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (!write_slot) begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!write_slot) begin
      c_select <= b_select;
      c_half <= b_half;
      c_negate <= b_negate;
      c_even_product <= {4'd0, b_even_low} + {b_even_high, 4'd0};
      c_odd_product <= {4'd0, b_odd_low} + {b_odd_high, 4'd0};
    end
  end

  // Stage D: t, detector index and weight
  logic [24:0] even_t;
  logic [24:0] odd_t;
  logic        d_valid;
  logic        d_select;
  logic        d_half;
  logic [8:0]  d_even_index;
  logic [7:0]  d_even_weight;
  logic [8:0]  d_odd_index;
  logic [7:0]  d_odd_weight;
  logic        unused_fraction;

  assign even_t = c_negate ? CENTRE - c_even_product : CENTRE + c_even_product;
  assign odd_t = c_negate ? CENTRE - c_odd_product : CENTRE + c_odd_product;
  assign unused_fraction = ^{even_t[7:0], odd_t[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (!write_slot) begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!write_slot) begin
      d_select <= c_select;
      d_half <= c_half;
      d_even_index <= even_t[24:16];
      d_even_weight <= even_t[15:8];
      d_odd_index <= odd_t[24:16];
      d_odd_weight <= odd_t[15:8];
    end
  end

  // Broadcast registers, one set per partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idx_hold <= '0;
    end else begin
      idx_hold <= {PARTS{write_slot}};
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      idx_even_index[part] <= d_even_index;
      idx_even_weight[part] <= d_even_weight;
      idx_odd_index[part] <= d_odd_index;
      idx_odd_weight[part] <= d_odd_weight;
    end
  end

  // Tag and partial-sum valid into the first partition
  logic [7:1] psum_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_select <= 1'b0;
      tag_half <= 1'b0;
      psum_delay <= '0;
    end else begin
      tag_valid <= d_valid && !write_slot;
      tag_select <= d_valid && d_select;
      tag_half <= d_valid && d_half;
      psum_delay <= {psum_delay[6:1], tag_valid};
    end
  end

  assign psum_valid = psum_delay[7];

endmodule
