module mtt_page_cache
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [2:0] access_kind,
  input  logic page_read,
  input  logic [7:0] page_set,
  input  logic [7:0] sweep_set,
  input  logic [7:0] fill_set,
  input  logic [2:0] fill_way,
  input  logic [33:0] fill_tag_row,
  input  logic [63:0] fill_data_row,
  input  logic fill_write,
  input  logic [7:0] scan_read_set,
  input  logic [7:0] scan_write_set,
  input  logic [PAGE_WAYS-1:0] scan_write_mask,

  input  logic [2:0] capture_kind,
  input  logic capture_page_read,
  output logic [PAGE_WAYS*34-1:0] scan_tags,

  input  logic [2:0] select_kind,
  input  logic select_page_read,
  input  page_tag_t select_compare,
  output logic [63:0] translate_data,
  output logic translate_hit,
  output logic [2:0] translate_victim
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  logic lookup_read;
  logic scan;
  logic fill;
  logic sweep;
  logic [7:0] tag_address;
  logic [7:0] data_address;
  logic [33:0] tag_write_data;
  logic [63:0] data_write_data;
  logic capture_tags;
  logic capture_data;

  logic [PAGE_WAYS-1:0] way_hit;
  logic [PAGE_WAYS-1:0] way_free;
  logic [PAGE_WAYS-1:0][63:0] way_data;
  logic [PAGE_WAYS/2-1:0][63:0] pair_data;
  logic [PAGE_WAYS/2-1:0] pair_hit;
  logic [63:0] west_data;
  logic [63:0] east_data;
  logic [63:0] selected_data;
  logic [2:0] victim_counter;
  logic [2:0] victim;

  // macro access in the L3 cycle
  assign lookup_read = access_kind == SLOT_LOOKUP && page_read;
  assign scan = access_kind == SLOT_SCAN;
  assign fill = access_kind == SLOT_PFILL && fill_write;
  assign sweep = access_kind == SLOT_SWEEP;

  always_comb begin
    if (lookup_read) begin
      tag_address = page_set;
      data_address = page_set;
    end else if (scan) begin
      tag_address = scan_read_set;
      data_address = scan_write_set;
    end else if (fill) begin
      tag_address = fill_set;
      data_address = fill_set;
    end else begin
      tag_address = sweep_set;
      data_address = sweep_set;
    end
  end

  assign tag_write_data = sweep ? '0 : fill_tag_row;

  always_comb begin
    if (sweep)
      data_write_data = '0;
    else if (scan)
      data_write_data = RECLAIM_ROW;
    else
      data_write_data = fill_data_row;
  end

  // outputs are captured beside each macro only in the cycle after a read
  assign capture_tags = capture_kind == SLOT_SCAN || (capture_kind == SLOT_LOOKUP && capture_page_read);
  assign capture_data = capture_kind == SLOT_LOOKUP && capture_page_read;

  for (genvar w = 0; w < PAGE_WAYS; w++) begin : g_way
    logic fill_way_match;
    logic tag_chip_enable;
    logic tag_write_enable;
    logic data_chip_enable;
    logic data_write_enable;
    logic [33:0] tag_read_data;
    logic [63:0] data_read_data;
    page_tag_t tag_row;
    page_data_t data_row;

    assign fill_way_match = fill && fill_way == 3'(w);
    assign tag_chip_enable = lookup_read | scan | sweep | fill_way_match;
    assign tag_write_enable = sweep | fill_way_match;
    assign data_chip_enable = lookup_read | sweep | fill_way_match | (scan && scan_write_mask[w]);
    assign data_write_enable = sweep | fill_way_match | scan;

    mtt_page_tag_ram u_tag (
      .clk(clk),
      .chip_enable(tag_chip_enable),
      .write_enable(tag_write_enable),
      .address(tag_address),
      .write_data(tag_write_data),
      .read_data(tag_read_data)
    );

    mtt_page_data_ram u_data (
      .clk(clk),
      .chip_enable(data_chip_enable),
      .write_enable(data_write_enable),
      .address(data_address),
      .write_data(data_write_data),
      .read_data(data_read_data)
    );

    always_ff @(posedge clk) begin
      if (capture_tags)
        tag_row <= page_tag_t'(tag_read_data);
      if (capture_data)
        data_row <= page_data_t'(data_read_data);
    end

    assign scan_tags[w*34 +: 34] = tag_row;
    assign way_data[w] = data_row;

    // L5: tag compare in the channel of the pair
    assign way_hit[w] = tag_row == select_compare && !data_row.reclaimed;
    assign way_free[w] = !tag_row.valid || data_row.reclaimed;
  end

  // partial OR beside each macro pair, then the two halves meet at the select point
  for (genvar p = 0; p < PAGE_WAYS/2; p++) begin : g_pair
    assign pair_data[p] = ({64{way_hit[2*p]}} & way_data[2*p]) | ({64{way_hit[2*p+1]}} & way_data[2*p+1]);
    assign pair_hit[p] = way_hit[2*p] | way_hit[2*p+1];
  end

  assign west_data = pair_data[0] | pair_data[1];
  assign east_data = pair_data[2] | pair_data[3];
  assign selected_data = west_data | east_data;

  // victim for a miss: first invalid or reclaimed way, else the counter
  always_ff @(posedge clk) begin
    if (reset)
      victim_counter <= '0;
    else
      victim_counter <= victim_counter + 3'd1;
  end

  always_comb begin
    victim = victim_counter;
    for (int w = PAGE_WAYS - 1; w >= 0; w--) begin
      if (way_free[w])
        victim = 3'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (select_kind == SLOT_LOOKUP) begin
      translate_data <= selected_data;
      translate_hit <= |pair_hit;
      translate_victim <= victim;
    end
  end

  // one operation per macro and edge, and never two hit ways
  always_ff @(posedge clk) begin
    if (reset_seen && !reset)
      assert ((4'(lookup_read) + 4'(scan) + 4'(fill) + 4'(sweep)) <= 4'd1);
    if (reset_seen && !reset && select_kind == SLOT_LOOKUP && select_page_read)
      assert ((way_hit & (way_hit - 8'd1)) == 8'd0);
  end

endmodule
