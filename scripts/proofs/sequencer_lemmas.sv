// Invariants of the original sequencer

module sequencer_lemmas (
  input logic       region_active,
  input logic [1:0] last_group,
  input logic       load_active,
  input logic [2:0] load_group,
  input logic [5:0] load_slot,
  input logic       load_valid_1,
  input logic       load_valid_2,
  input logic       load_last_1,
  input logic       load_last_2,
  input logic [2:0] loaded_groups,
  input logic       fill_more,
  input logic [2:0] fill_group,
  input logic       next_valid,
  input logic [1:0] next_group,
  input logic       q_loaded,
  input logic       key_valid,
  input logic       cur_final,
  input logic       fetch_pending,
  input logic       fetch_active,
  input logic       fetch_1,
  input logic       fetch_2,
  input logic       fetch_3,
  input logic       fetch_4
);

  logic       load_pending_1;
  logic       load_pending_2;
  logic       fetch_busy;
  logic [2:0] groups;

  assign load_pending_1 = load_valid_1 && load_last_1;
  assign load_pending_2 = load_valid_2 && load_last_2;
  assign fetch_busy = fetch_active || fetch_1 || fetch_2 || fetch_3 || fetch_4;
  assign groups = {1'b0, last_group} + 3'd1;

  always_comb begin
    // Count loaded groups behind the load pointer
    load_idle: assert (load_active || load_slot == 6'd0);
    load_count: assert (load_group == 3'(loaded_groups + 3'(load_pending_1) + 3'(load_pending_2)));
    loaded_behind: assert (loaded_groups <= load_group);
    load_limit: assert (load_group <= groups);
    load_in_range: assert (!load_active || load_group < groups);

    // Keep fills behind the loads
    fill_behind: assert (fill_group <= loaded_groups);
    fill_finished: assert (fill_more || !region_active || fill_group == groups);

    // Fetch only loaded groups, with one fetch at a time
    next_in_range: assert (!region_active || next_group <= last_group);
    fetch_loaded: assert (!region_active || !(fetch_busy || q_loaded) || {1'b0, next_group} < loaded_groups);
    fetch_alone: assert (!(q_loaded || fetch_pending) || !fetch_busy);
    fetch_once: assert (!(q_loaded && fetch_pending));

    // Finish every load before the last head starts
    keys_in_region: assert (!key_valid || region_active);
    last_head: assert (!region_active || next_valid || (key_valid && cur_final));
    last_head_loaded: assert (!(key_valid && cur_final)
                              || (loaded_groups == groups && !load_active && !next_valid
                                  && !fetch_pending && !q_loaded && !fetch_busy));

    // Leave nothing in flight between regions
    idle: assert (region_active || !(load_active || load_pending_1 || load_pending_2 || fetch_pending
                                     || q_loaded || fetch_busy));
  end

endmodule

bind swa_sequencer sequencer_lemmas u_lemmas (.*);
