// -----------------------------------------------------------------------------
// sf_bank_powerup_probe.sv : the way SRAMs' pins in the first tick of reset
// -----------------------------------------------------------------------------

// One bank held in reset from its first clock edge, from one power-up state
// that no reset has set yet: the request queue's head valid, initialization
// neither done nor running, no write pending, no MBIST, an even slot and all
// tracker entries free. Prints the way SRAMs' pins before the first edge and
// after each of three edges in reset. Registers not named here start at x.
module sf_bank_powerup_probe;
  import sf_pkg::*;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [BANK_CHAINS-1:0] scan_out;
  logic req_credit, rel_valid, snp_valid, ecc_ce, ecc_ded, init_done, idle;
  logic [REQ_BITS-1:0] rel_data;
  logic [3:0] snp_opcode;
  logic [LA_BITS-1:0] snp_la;
  logic [ENTRY_BITS-1:0] snp_entry;
  logic [HOSTS-1:0] snp_mask;
  logic [4:0] stray_count;
  logic [2:0] ecc_ded_way;
  logic [7:0] ecc_ded_set;
  logic [WAYS-1:0] bist_fail;

  sf_bank u_bank (
    .clk, .rst_n, .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out, .bank_id(2'd0),
    .req_valid(1'b0), .req_data('0), .req_credit, .rel_valid, .rel_data, .rel_credit(1'b0),
    .snp_valid, .snp_opcode, .snp_la, .snp_entry, .snp_mask, .snp_credit(1'b0),
    .rsp_valid('0), .rsp_tag('0), .stray_count, .ecc_ce, .ecc_ded, .ecc_ded_way, .ecc_ded_set,
    .init_done, .idle, .bist_mode(1'b0), .bist_clear(1'b0), .bist_write(1'b0), .bist_read(1'b0),
    .bist_addr('0), .bist_data(1'b0), .bist_fail);

  always #5 clk = ~clk;

  task automatic show(string when);
    $display("PROBE %s: ready=%b head_valid=%b replay_valid=%b slot_odd=%b free_three=%b read_enable=%b init_active=%b ce=%b%b%b%b%b%b%b%b we0=%b",
      when, u_bank.u_write.ready, u_bank.head_valid, u_bank.u_issue.replay_valid, u_bank.u_issue.slot_odd,
      u_bank.free_three, u_bank.u_issue.read_enable, u_bank.u_write.init_active,
      u_bank.g_way[0].u_way_ram.u_macro.ce_in, u_bank.g_way[1].u_way_ram.u_macro.ce_in,
      u_bank.g_way[2].u_way_ram.u_macro.ce_in, u_bank.g_way[3].u_way_ram.u_macro.ce_in,
      u_bank.g_way[4].u_way_ram.u_macro.ce_in, u_bank.g_way[5].u_way_ram.u_macro.ce_in,
      u_bank.g_way[6].u_way_ram.u_macro.ce_in, u_bank.g_way[7].u_way_ram.u_macro.ce_in,
      u_bank.g_way[0].u_way_ram.u_macro.we_in);
  endtask

  initial begin
    u_bank.u_input_queue.valid[0] = 1'b1;
    u_bank.u_write.ready = 1'b0;
    u_bank.u_issue.slot_odd = 1'b0;
    u_bank.u_issue.replay_valid = 1'b0;
    u_bank.u_issue.last_valid = 1'b0;
    u_bank.u_write.init_active = 1'b0;
    u_bank.u_tracker.free_count = 5'd22;
    u_bank.u_write.init_set = 8'd0;
    u_bank.u_decide.write_valid = 1'b0;
    u_bank.bist_mode_q = 1'b0;
    #1 show("power-up, before the first edge");
    repeat (3) begin @(posedge clk); #1 show("after an edge in reset"); end
    $finish;
  end
endmodule
