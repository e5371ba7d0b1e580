// Pipeline fields that the shard uses

module shard_view
  import sch_pkg::*;
#(
  parameter int S1_BITS = 1,
  parameter int OWN_BITS = 1,
  parameter int LOW_BITS = 64
) (
  input logic                 s1_valid,
  input logic [S1_BITS-1:0]   s1,
  input logic                 s2_low_we,
  input logic                 s2_desc_we,
  input logic [SLOT_BITS-1:0] s2_slot,
  input logic [LOW_BITS-1:0]  s2_low_now,
  input logic [DESC_BITS-1:0] s2_desc,
  input logic                 s2_pop,
  input logic [ENTRY_BITS-1:0] s2_head_entry,
  input logic                 s2_link_we,
  input logic [SLOT_BITS-1:0] s2_link_slot,
  input logic [OWN_BITS-1:0]  s3_own,
  input logic                 s3_link_we,
  input logic [SLOT_BITS-1:0] s3_link_slot,
  input logic [OWN_BITS-1:0]  s4_own
);

  // Mask a stage's own write to the fields that its enables use
  function automatic logic [OWN_BITS-1:0] own_used(input logic [OWN_BITS-1:0] own);
    logic low_we;
    logic desc_we;
    logic [OWN_BITS-1:0] used;
    low_we = own[OWN_BITS-1];
    desc_we = own[OWN_BITS-2];
    used = own;
    if (!low_we && !desc_we) begin
      used[OWN_BITS-3 -: SLOT_BITS] = '0;
    end
    if (!low_we) begin
      used[OWN_BITS-3-SLOT_BITS -: LOW_BITS] = '0;
    end
    if (!desc_we) begin
      used[DESC_BITS-1:0] = '0;
    end
    return used;
  endfunction

  // Show each pipeline field only while an enable uses it, so that idle stages may differ
  (* keep *) logic [S1_BITS + 2 + SLOT_BITS + LOW_BITS + DESC_BITS + ENTRY_BITS + SLOT_BITS
                    + OWN_BITS + SLOT_BITS + OWN_BITS - 1:0] formal_view;

  assign formal_view = {
    s1_valid ? s1 : '0,
    s2_low_we,
    s2_desc_we,
    (s2_low_we || s2_desc_we || s2_link_we || s2_pop) ? s2_slot : '0,
    s2_low_we ? s2_low_now : '0,
    s2_desc_we ? s2_desc : '0,
    s2_pop ? s2_head_entry : '0,
    s2_link_we ? s2_link_slot : '0,
    own_used(s3_own),
    s3_link_we ? s3_link_slot : '0,
    own_used(s4_own)
  };

endmodule

bind sch_shard shard_view #(
  .S1_BITS ($bits(issue_t)),
  .OWN_BITS($bits(own_write_t)),
  .LOW_BITS($bits(ctx_low_t))
) u_view (
  .s1_valid     (s1.valid),
  .s1           (s1),
  .s2_low_we    (s2_own.low_we),
  .s2_desc_we   (s2_own.desc_we),
  .s2_slot      (s2_own.slot),
  .s2_low_now   (s2_low_now),
  .s2_desc      (s2_own.desc),
  .s2_pop       (s2_pop),
  .s2_head_entry(s2_head_entry),
  .s2_link_we   (s2_link_we),
  .s2_link_slot (s2_link_slot),
  .s3_own       (s3_own),
  .s3_link_we   (s3_link_we),
  .s3_link_slot (s3_link_slot),
  .s4_own       (s4_own)
);
