// Counts the cycles in which each clock gating candidate's load condition is true.
module gating_probe;

  // LOAD CONDITIONS
  // The exact load condition in the RTL of each candidate, and the enable proposed for its gate
  localparam int CONDITIONS = 24;
  localparam int CHECKS = 5;

  logic [CONDITIONS-1:0] core_condition;
  logic                  fabric_condition;
  longint                core_count [CONDITIONS];
  longint                fabric_count;
  logic [CHECKS-1:0]     missed;
  longint                missed_count [CHECKS];
  longint                core_cycles;
  longint                fabric_cycles;

  string core_name [CONDITIONS] = '{
    "u_tracker hash_q exact: a_valid & offer_onehot",
    "u_tracker hash_q proposed: a_valid",
    "u_tracker tag_out_q exact: tag_out_d != tag_out_q",
    "u_tracker tag_out_q proposed: ~rst_n | r_valid",
    "u_tracker tag_in_q exact: tag_in_d != tag_in_q",
    "u_tracker tag_in_q proposed: ~rst_n | a_valid | b_valid | pending_q | release_table_q",
    "u_tracker overflow_*_q exact: next != current",
    "u_tracker overflow_*_q proposed: ~rst_n | a/b join_q | clear_q | r_valid",
    "u_ahb_regs status_hold exact and proposed: status_load",
    "u_queue0 waiting_slot exact: in_held & ~waiting_both",
    "u_queue1 waiting_slot exact: in_held & ~waiting_both",
    "u_queue2 waiting_slot exact: in_held & ~waiting_both",
    "u_queue3 waiting_slot exact: in_held & ~waiting_both",
    "u_arbiter reader_* exact: grant",
    "u_arbiter reader_* proposed: ~active | final_segment",
    "u_arbiter flight_index exact: pick_queue",
    "u_nt_ingress packet_* exact and proposed: head_first",
    "u_hp_ingress packet_* exact and proposed: in_valid & in_sop",
    "u_loopback packet_user exact and proposed: in_valid & in_sop",
    "u_nt_ingress popped_keep: first_keep != popped_keep",
    "u_queue0 *_pointer exact and proposed: reset, clear or a ring move",
    "check: u_placer hp_desc gate enable (hp_sop)",
    "check: u_placer held_desc gate enable (held_sop)",
    "check: u_arbiter lane0 gate enable (issue)"
  };

  // An exact load outside the proposed enable would lose a value.
  string check_name [CHECKS] = '{
    "tag_out_q loads outside ~rst_n | r_valid",
    "tag_in_q loads outside its proposed enable",
    "overflow_*_q loads outside its proposed enable",
    "grant outside ~active | final_segment",
    "pick_queue outside ~active | final_segment"
  };

  // CORE SIDE
  always_comb begin
    core_condition = '0;
    core_condition[0] = dut.u_tracker.a_valid & (|dut.u_tracker.offer_onehot);
    core_condition[1] = dut.u_tracker.a_valid;
    for (int e = 0; e < $size(dut.u_tracker.tag_out_q); e++) begin
      core_condition[2] = core_condition[2] | (dut.u_tracker.tag_out_d[e] != dut.u_tracker.tag_out_q[e]);
      core_condition[4] = core_condition[4] | (dut.u_tracker.tag_in_d[e] != dut.u_tracker.tag_in_q[e]);
    end
    core_condition[3] = ~dut.u_tracker.rst_n | dut.u_tracker.r_valid;
    core_condition[5] = ~dut.u_tracker.rst_n | dut.u_tracker.a_valid | dut.u_tracker.b_valid
                      | dut.u_tracker.pending_q | dut.u_tracker.release_table_q;
    for (int b = 0; b < 4; b++) begin
      core_condition[6] = core_condition[6] | (dut.u_tracker.overflow_tag[b] != dut.u_tracker.overflow_in_q[b])
                        | ((dut.u_tracker.overflow_release[b] ? dut.u_tracker.overflow_out_plus1[b]
                                                              : dut.u_tracker.overflow_out[b]) != dut.u_tracker.overflow_out_q[b]);
    end
    core_condition[7] = ~dut.u_tracker.rst_n | (|dut.u_tracker.overflow_a_join_q)
                      | (|dut.u_tracker.overflow_b_join_q) | (|dut.u_tracker.overflow_clear_q) | dut.u_tracker.r_valid;
    core_condition[8] = dut.u_ahb_regs.status_load;
    core_condition[9] = dut.u_queue0.in_held & ~dut.u_queue0.waiting_both;
    core_condition[10] = dut.u_queue1.in_held & ~dut.u_queue1.waiting_both;
    core_condition[11] = dut.u_queue2.in_held & ~dut.u_queue2.waiting_both;
    core_condition[12] = dut.u_queue3.in_held & ~dut.u_queue3.waiting_both;
    core_condition[13] = dut.u_arbiter.grant;
    core_condition[14] = ~dut.u_arbiter.active | dut.u_arbiter.final_segment;
    core_condition[15] = dut.u_arbiter.pick_queue;
    core_condition[16] = dut.u_nt_ingress.head_first;
    core_condition[17] = dut.u_hp_ingress.in_valid & dut.u_hp_ingress.in_sop;
    core_condition[18] = dut.u_loopback.in_valid & dut.u_loopback.in_sop;
    core_condition[19] = dut.u_nt_ingress.first_keep != dut.u_nt_ingress.popped_keep;
    core_condition[20] = ~dut.u_queue0.rst_n | dut.u_queue0.clear | dut.u_queue0.in_valid | dut.u_queue0.ring_drain
                       | dut.u_queue0.ring_direct | dut.u_queue0.ring_bypass | dut.u_queue0.ring_read;
    core_condition[21] = dut.u_placer.hp_sop;
    core_condition[22] = dut.u_placer.held_sop;
    core_condition[23] = dut.u_arbiter.issue;

    missed[0] = core_condition[2] & ~core_condition[3];
    missed[1] = core_condition[4] & ~core_condition[5];
    missed[2] = core_condition[6] & ~core_condition[7];
    missed[3] = core_condition[13] & ~core_condition[14];
    missed[4] = core_condition[15] & ~core_condition[14];
  end

  initial begin
    core_cycles = 0;
    fabric_cycles = 0;
    fabric_count = 0;
    foreach (core_count[i]) core_count[i] = 0;
    foreach (missed_count[i]) missed_count[i] = 0;
  end

  always @(posedge dut.core_clk) begin
    core_cycles <= core_cycles + 1;
    for (int i = 0; i < CONDITIONS; i++)
      if (core_condition[i]) core_count[i] <= core_count[i] + 1;
    for (int i = 0; i < CHECKS; i++)
      if (missed[i]) missed_count[i] <= missed_count[i] + 1;
  end

  // FABRIC SIDE
  assign fabric_condition = dut.u_ahb_regs.status_request_sync & ~dut.u_ahb_regs.status_ack;

  always @(posedge dut.hclk) begin
    fabric_cycles <= fabric_cycles + 1;
    if (fabric_condition) fabric_count <= fabric_count + 1;
  end

  final begin
    for (int i = 0; i < CONDITIONS; i++)
      $display("PROBE %0d %0d %.5f %s", core_count[i], core_cycles, real'(core_count[i]) / core_cycles, core_name[i]);
    $display("PROBE %0d %0d %.5f %s", fabric_count, fabric_cycles, real'(fabric_count) / fabric_cycles,
             "u_ahb_regs status_snapshot exact and proposed: status_request_sync & ~status_ack");
    for (int i = 0; i < CHECKS; i++)
      $display("PROBE MISSED %0d %s", missed_count[i], check_name[i]);
  end

endmodule

bind hopak_hra_tb gating_probe u_gating_probe ();
