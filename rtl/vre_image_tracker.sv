// Tracker of the six images in flight, fed by the four channels' chunk reports.
module vre_image_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             counter_clear,

  // ALLOCATION
  input  logic             alloc_valid,
  input  logic [2:0]       alloc_tag,
  input  logic [11:0]      alloc_slot,
  output logic [5:0]       entry_free,
  output logic             empty,

  // CHUNK REPORTS
  input  logic [3:0]       rpt_valid,
  input  logic [3:0][2:0]  rpt_tag,
  input  logic [3:0][6:0]  rpt_chunk,
  input  logic [3:0]       rpt_good,
  input  logic [3:0][9:0]  rpt_segment,
  input  logic [3:0][23:0] rpt_generation,

  // DIRECTORY UPDATE
  output logic             update_valid,
  input  logic             update_ready,
  output logic [9:0]       update_segment,
  output logic [23:0]      update_generation,
  output logic [11:0]      update_slot,

  output logic [15:0]      images_torn
);

  // REPORT REGISTERS
  logic [3:0]       report_valid_q;
  logic [3:0][2:0]  report_tag_q;
  logic [3:0][4:0]  report_stripe_q;     // chunk index c / 4
  logic [3:0]       report_good_q;
  logic [3:0][33:0] report_image_q;      // segment and generation

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid_q <= '0;
    end else begin
      report_valid_q <= rpt_valid;
    end
  end

  // Chunk c always arrives from channel c mod 4, so only c / 4 is kept.
  for (genvar n = 0; n < 4; n++) begin : g_report
    logic        report_clock;
    logic [2:0]  tag_q;
    logic [4:0]  stripe_q;
    logic        good_q;
    logic [33:0] image_q;

    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (rpt_valid[n]),
      .test_enable (scan_en),
      .gated_clk   (report_clock)
    );

    always_ff @(posedge report_clock) begin
      tag_q    <= rpt_tag[n];
      stripe_q <= rpt_chunk[n][6:2];
      good_q   <= rpt_good[n];
      image_q  <= {rpt_segment[n], rpt_generation[n]};
    end

    assign report_tag_q[n]    = tag_q;
    assign report_stripe_q[n] = stripe_q;
    assign report_good_q[n]   = good_q;
    assign report_image_q[n]  = image_q;
  end

  // ARRIVAL REGISTERS
  // The report registers stand beside each partition's pins, up to 1.4 mm
  // from the entries, so a second stage beside the entries takes that wire.
  // It adds one cycle to the directory latency.
  logic [3:0]       arrival_valid_q;
  logic [3:0][2:0]  arrival_tag_q;
  logic [3:0][4:0]  arrival_stripe_q;
  logic [3:0]       arrival_good_q;
  logic [3:0][33:0] arrival_image_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid_q <= '0;
    end else begin
      arrival_valid_q <= report_valid_q;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_arrival
    logic        arrival_clock;
    logic [2:0]  tag_q;
    logic [4:0]  stripe_q;
    logic        good_q;
    logic [33:0] image_q;

    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (report_valid_q[n]),
      .test_enable (scan_en),
      .gated_clk   (arrival_clock)
    );

    always_ff @(posedge arrival_clock) begin
      tag_q    <= report_tag_q[n];
      stripe_q <= report_stripe_q[n];
      good_q   <= report_good_q[n];
      image_q  <= report_image_q[n];
    end

    assign arrival_tag_q[n]    = tag_q;
    assign arrival_stripe_q[n] = stripe_q;
    assign arrival_good_q[n]   = good_q;
    assign arrival_image_q[n]  = image_q;
  end

  // COMMON DECODE
  logic [3:0][31:0] stripe_bit;
  logic [3:0][3:0]  pair_differs;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      stripe_bit[n] = 32'd1 << arrival_stripe_q[n];
      for (int m = 0; m < 4; m++) begin
        pair_differs[n][m] = arrival_good_q[n] && arrival_good_q[m]
                          && arrival_image_q[n] != arrival_image_q[m];
      end
    end
  end

  // ENTRIES
  logic [5:0]        in_use;
  logic [5:0]        complete;
  logic [5:0]        torn;
  logic [5:0][33:0]  image;
  logic [5:0][11:0]  slot;
  logic [5:0]        release_entry;

  for (genvar e = 0; e < 6; e++) begin : g_entry
    logic         in_use_q;
    logic         complete_q;
    logic         torn_q;
    logic [127:0] mask_q;
    logic         first_q;
    logic [33:0]  image_q;
    logic [11:0]  slot_q;
    logic [3:0]   hit;
    logic [127:0] set_bits;
    logic [127:0] mask_next;
    logic         tear;
    logic         first_found;
    logic [33:0]  first_image;
    logic         allocate;

    assign allocate = alloc_valid && alloc_tag == 3'(e);

    always_comb begin
      for (int n = 0; n < 4; n++) begin
        hit[n] = arrival_valid_q[n] && arrival_tag_q[n] == 3'(e);
      end
    end

    // mask bit 4k + n belongs to chunk k of channel n
    always_comb begin
      for (int k = 0; k < 32; k++) begin
        for (int n = 0; n < 4; n++) begin
          set_bits[4 * k + n] = hit[n] && stripe_bit[n][k];
        end
      end
    end

    assign mask_next = mask_q | set_bits;

    // torn by a bad chunk, a repeated chunk or a different segment or generation
    always_comb begin
      tear = 1'b0;
      for (int n = 0; n < 4; n++) begin
        if (hit[n]) begin
          if (!arrival_good_q[n]) begin
            tear = 1'b1;
          end
          if (mask_q[{arrival_stripe_q[n], 2'(n)}]) begin
            tear = 1'b1;
          end
          if (arrival_good_q[n] && first_q && arrival_image_q[n] != image_q) begin
            tear = 1'b1;
          end
          for (int m = n + 1; m < 4; m++) begin
            if (hit[m] && pair_differs[n][m]) begin
              tear = 1'b1;
            end
          end
        end
      end
    end

    always_comb begin
      first_found = 1'b0;
      first_image = arrival_image_q[0];
      for (int n = 3; n >= 0; n--) begin
        if (hit[n] && arrival_good_q[n]) begin
          first_found = 1'b1;
          first_image = arrival_image_q[n];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_use_q   <= 1'b0;
        complete_q <= 1'b0;
        torn_q     <= 1'b0;
        first_q    <= 1'b0;
      end else if (allocate) begin
        in_use_q   <= 1'b1;
        complete_q <= 1'b0;
        torn_q     <= 1'b0;
        first_q    <= 1'b0;
      end else begin
        if (release_entry[e]) begin
          in_use_q <= 1'b0;
        end
        complete_q <= &mask_next;
        if (tear) begin
          torn_q <= 1'b1;
        end
        if (first_found) begin
          first_q <= 1'b1;
        end
      end
    end

    // The mask changes only at allocation or with a report for this entry.
    logic mask_clock;
    logic image_clock;

    vre_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (allocate || (|hit) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (mask_clock)
    );

    always_ff @(posedge mask_clock or negedge rst_n) begin
      if (!rst_n) begin
        mask_q <= '0;
      end else if (allocate) begin
        mask_q <= '0;
      end else begin
        mask_q <= mask_next;
      end
    end

    vre_clock_gate u_image_gate (
      .clk         (clk),
      .enable      (!first_q && first_found),
      .test_enable (scan_en),
      .gated_clk   (image_clock)
    );

    always_ff @(posedge image_clock) begin
      image_q <= first_image;
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        slot_q <= alloc_slot;
      end
    end

    assign in_use[e]   = in_use_q;
    assign complete[e] = complete_q;
    assign torn[e]     = torn_q;
    assign image[e]    = image_q;
    assign slot[e]     = slot_q;
  end

  // COMPLETION
  // One finished image is taken a cycle, lowest entry first.
  logic [5:0] finished;
  logic [5:0] chosen;
  logic       output_free;
  logic       torn_event;

  assign finished    = in_use & complete;
  assign output_free = !update_valid || update_ready;

  always_comb begin
    chosen = '0;
    for (int e = 5; e >= 0; e--) begin
      if (finished[e]) begin
        chosen = 6'd1 << e;
      end
    end
  end

  assign torn_event    = |(chosen & torn);
  assign release_entry = (torn_event || output_free) ? chosen : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (|chosen && !torn_event && output_free) begin
      update_valid <= 1'b1;
    end else if (update_ready) begin
      update_valid <= 1'b0;
    end
  end

  logic [33:0] chosen_image;
  logic [11:0] chosen_slot;
  logic        update_clock;
  logic        torn_clock;

  always_comb begin
    chosen_image = '0;
    chosen_slot  = '0;
    for (int e = 0; e < 6; e++) begin
      if (chosen[e]) begin
        chosen_image = image[e];
        chosen_slot  = slot[e];
      end
    end
  end

  vre_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (output_free && (|chosen)),
    .test_enable (scan_en),
    .gated_clk   (update_clock)
  );

  always_ff @(posedge update_clock) begin
    {update_segment, update_generation} <= chosen_image;
    update_slot <= chosen_slot;
  end

  vre_clock_gate u_torn_gate (
    .clk         (clk),
    .enable      (counter_clear || (torn_event && images_torn != 16'hFFFF) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (torn_clock)
  );

  always_ff @(posedge torn_clock or negedge rst_n) begin
    if (!rst_n) begin
      images_torn <= '0;
    end else if (counter_clear) begin
      images_torn <= '0;
    end else begin
      images_torn <= images_torn + 16'd1;
    end
  end

  assign entry_free = ~in_use;
  assign empty      = !(|in_use) && !update_valid;

endmodule
