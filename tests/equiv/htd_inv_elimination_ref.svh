// ===========================================================================
// htd_inv_elimination_ref.svh  earlier elimination test of the inversion
// ===========================================================================

  assign round_end = (slot == 3'd7) && (round == round_last);
  logic [30:0] threshold_now;

  assign threshold_now   = (step == 6'd0) ? threshold_first : threshold;
  assign elimination_end = (step == order) || !best_valid || (best_value[30:0] <= threshold_now);

  function automatic logic [7:0] below(input logic [5:0] count);
