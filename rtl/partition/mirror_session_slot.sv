// One session slot with its descriptor table and its sampler table. A start beat reads both in P1, and
// in P2 we make the 1-in-N decision and write the updated sampler word back in the same cycle. The
// register file returns garbage when one address is read and written in the same cycle, so every word
// written is kept in forward_word and replaces that read in the next decision. Register accesses take
// the cycles that the tap leaves free, or ride on a frame's write-back of the same session.

module mirror_session_slot (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        init_active,
  input  logic [5:0]  init_address,

  input  logic        lookup_valid,
  input  logic [5:0]  lookup_session,
  output logic        result_sampled,
  output logic [13:0] result_truncate,
  output logic [4:0]  result_queue,
  output logic        result_policy,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic        request_sampler,
  input  logic [5:0]  request_session,
  input  logic        request_half,
  input  logic [31:0] request_data,
  output logic        request_taken,
  output logic [31:0] read_data
);

  logic        descriptor_enable;
  logic        descriptor_write;
  logic [5:0]  descriptor_address;
  logic [27:0] descriptor_write_data;
  logic [27:0] descriptor;

  logic        sampler_read_enable;
  logic [5:0]  sampler_read_address;
  logic [63:0] sampler_read;
  logic        sampler_write_enable;
  logic [5:0]  sampler_write_address;
  logic [63:0] sampler_write_data;
  logic [63:0] sampler_write_mask;

  logic        p2_valid;
  logic [5:0]  p2_session;
  logic        select_low;
  logic        select_high;
  logic        premerge;
  logic [63:0] forward_word;

  // Request decode
  logic descriptor_request;
  logic sampler_read_request;
  logic sampler_write_request;

  assign descriptor_request = request_valid & !request_sampler;
  assign sampler_read_request = request_valid & request_sampler & !request_write;
  assign sampler_write_request = request_valid & request_sampler & request_write;

  // Word seen by the decision
  logic [63:0] word;
  logic [7:0]  count;
  logic [27:0] seen;
  logic [27:0] sampled;
  logic [7:0]  period;
  logic        period_nonzero;

  assign word[31:0] = select_low ? forward_word[31:0] : sampler_read[31:0];
  assign word[63:32] = select_high ? forward_word[63:32] : sampler_read[63:32];
  assign count = word[7:0];
  assign seen = word[35:8];
  assign sampled = word[63:36];
  assign period = descriptor[26:19];
  assign period_nonzero = period != 8'd0;

  // Keep decision
  // The core admits the copy in this same cycle. We compare both sources with zero in parallel and
  // let the registered select pick one, to keep the path from the macro output short.
  logic read_count_zero;
  logic forward_count_zero;
  logic count_zero;

  assign read_count_zero = sampler_read[7:0] == 8'd0;
  assign forward_count_zero = forward_word[7:0] == 8'd0;
  assign count_zero = select_low ? forward_count_zero : read_count_zero;
  assign result_sampled = p2_valid & period_nonzero & count_zero;

  assign result_truncate = descriptor[13:0];
  assign result_queue = descriptor[18:14];
  assign result_policy = descriptor[27];

  // Counter update
  // We build both increments from the word and let count_zero only select, to keep the late
  // compare out of the carry chains.
  logic        update;
  logic [7:0]  next_count;
  logic [27:0] seen_plus_one;
  logic [27:0] sampled_plus_one;
  logic [27:0] next_sampled;
  logic [63:0] next_word;

  assign update = p2_valid & period_nonzero;
  assign next_count = count_zero ? period - 8'd1 : count - 8'd1;
  assign seen_plus_one = seen + 28'd1;
  assign sampled_plus_one = sampled + 28'd1;
  assign next_sampled = count_zero ? sampled_plus_one : sampled;
  assign next_word = update ? {next_sampled, seen_plus_one, next_count} : word;

  // Register half merged into the write-back
  logic        tap_write;
  logic        same_session;
  logic        merge_low;
  logic        merge_high;
  logic [63:0] merged_word;

  assign tap_write = update | premerge;
  assign same_session = p2_session == request_session;
  assign merge_low = sampler_write_request & same_session & !request_half;
  assign merge_high = sampler_write_request & same_session & request_half;
  assign merged_word[31:0] = merge_low ? request_data : next_word[31:0];
  assign merged_word[63:32] = merge_high ? request_data : next_word[63:32];

  // Register access arbitration
  // A register half for the session that is being looked up is not written now, because that read
  // would return garbage. It waits in forward_word and goes into that frame's write-back, and the
  // frame already decides on the new half.
  logic lookup_hits_request;
  logic sampler_write_taken;
  logic sampler_write_alone;
  logic premerge_next;
  logic sampler_read_taken;
  logic descriptor_taken;

  assign lookup_hits_request = lookup_valid & (lookup_session == request_session);
  assign sampler_write_taken = sampler_write_request & (!tap_write | same_session);
  assign sampler_write_alone = sampler_write_request & !tap_write & !lookup_hits_request;
  assign premerge_next = sampler_write_request & !tap_write & lookup_hits_request;
  assign sampler_read_taken = sampler_read_request & !lookup_valid;
  assign descriptor_taken = descriptor_request & !lookup_valid;
  assign request_taken = descriptor_taken | sampler_read_taken | sampler_write_taken;

  // Descriptor table
  assign descriptor_enable = (init_active | lookup_valid | descriptor_taken) & !scan_en;
  assign descriptor_write = init_active | (descriptor_taken & request_write);

  always_comb begin
    if (init_active) begin
      descriptor_address = init_address;
    end else if (lookup_valid) begin
      descriptor_address = lookup_session;
    end else begin
      descriptor_address = request_session;
    end
  end

  assign descriptor_write_data = init_active ? 28'd0 : request_data[27:0];

  mirror_session_ram u_descriptor_ram (
    .clk        (clk),
    .enable     (descriptor_enable),
    .write      (descriptor_write),
    .address    (descriptor_address),
    .write_data (descriptor_write_data),
    .read_data  (descriptor)
  );

  // Sampler table
  assign sampler_read_enable = (lookup_valid | sampler_read_taken) & !scan_en;
  assign sampler_read_address = lookup_valid ? lookup_session : request_session;
  assign sampler_write_enable = (init_active | tap_write | sampler_write_alone) & !scan_en;

  always_comb begin
    if (tap_write) begin
      sampler_write_address = p2_session;
      sampler_write_data = merged_word;
      sampler_write_mask = {64{1'b1}};
    end else if (init_active) begin
      sampler_write_address = init_address;
      sampler_write_data = 64'd0;
      sampler_write_mask = {64{1'b1}};
    end else begin
      sampler_write_address = request_session;
      sampler_write_data = {request_data, request_data};
      sampler_write_mask = request_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  mirror_sampler_ram u_sampler_ram (
    .clk           (clk),
    .read_enable   (sampler_read_enable),
    .read_address  (sampler_read_address),
    .read_data     (sampler_read),
    .write_enable  (sampler_write_enable),
    .write_address (sampler_write_address),
    .write_data    (sampler_write_data),
    .write_mask    (sampler_write_mask)
  );

  // Forwarding into the next cycle
  logic forward_next;

  assign forward_next = tap_write & sampler_read_enable & (sampler_read_address == p2_session);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p2_valid <= 1'b0;
      select_low <= 1'b0;
      select_high <= 1'b0;
      premerge <= 1'b0;
    end else begin
      p2_valid <= lookup_valid;
      select_low <= forward_next | (premerge_next & !request_half);
      select_high <= forward_next | (premerge_next & request_half);
      premerge <= premerge_next;
    end
  end

  always_ff @(posedge clk) begin
    p2_session <= lookup_session;
    forward_word <= sampler_write_data;
  end

  // Register read data, in the cycle after the read
  assign read_data = request_sampler ? (request_half ? word[63:32] : word[31:0]) : {4'd0, descriptor};

endmodule
