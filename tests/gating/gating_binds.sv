// Clock gate checkers in place

// A misspelt or renamed net in a bind must stop the build, not become an idle implicit wire.
`default_nettype none

// The units inside the partition have no reset port of their own, so their checkers arm on the
// partition's, found upward by module name.

// corner-turn banks
bind mem_cturn gating_watch #(.KIND(0), .GATE("u_read_gate")) u_gating_read (
  .clk(clk), .rst_n(lag_slice.rst_n), .open_when(read_enable), .gated_clk(read_clk));
bind mem_cturn gating_watch #(.KIND(1), .GATE("u_write_gate")) u_gating_write (
  .clk(clk), .rst_n(lag_slice.rst_n), .open_when(write_enable), .gated_clk(write_clk));
bind mem_cturn gating_watch #(.KIND(2), .GATE("u_data_gate"), .LAG(1)) u_gating_data (
  .clk(clk), .rst_n(lag_slice.rst_n), .open_when(read_enable), .gated_clk(data_clk));

// FFT stage buffers
bind mem_stage gating_watch #(.KIND(3), .GATE("u_read_gate")) u_gating_read (
  .clk(clk), .rst_n(lag_slice.rst_n), .open_when(read_enable), .gated_clk(read_clk));
bind mem_stage gating_watch #(.KIND(4), .GATE("u_write_gate")) u_gating_write (
  .clk(clk), .rst_n(lag_slice.rst_n), .open_when(write_enable), .gated_clk(write_clk));
bind mem_stage gating_watch #(.KIND(5), .GATE("u_data_gate"), .LAG(1)) u_gating_data (
  .clk(clk), .rst_n(lag_slice.rst_n), .open_when(read_enable), .gated_clk(data_clk));

// surface banks
bind mem_surface gating_watch #(.KIND(6), .GATE("u_macro_gate")) u_gating_macro (
  .clk(clk), .rst_n(lag_slice.rst_n), .open_when(enable), .gated_clk(macro_clk));
bind mem_surface gating_watch #(.KIND(7), .GATE("u_data_gate"), .LAG(1)) u_gating_data (
  .clk(clk), .rst_n(lag_slice.rst_n), .open_when(enable && !write), .gated_clk(data_clk));

// lanes
bind slice_lane gating_watch #(.KIND(8), .GATE("u_sum_gate")) u_gating_sum (
  .clk(clk), .rst_n(lag_slice.rst_n), .open_when(term_valid), .gated_clk(sum_clk));

// butterfly
bind slice_butterfly gating_watch #(.KIND(9), .GATE("u_first_gate")) u_gating_first (
  .clk(clk), .rst_n(lag_slice.rst_n), .open_when(in_valid && !in_second), .gated_clk(first_clk));
bind slice_butterfly gating_watch #(.KIND(10), .GATE("u_pair_gate")) u_gating_pair (
  .clk(clk), .rst_n(lag_slice.rst_n), .open_when(in_valid && in_second), .gated_clk(pair_clk));
bind slice_butterfly gating_watch #(.KIND(11), .GATE("u_write_gate")) u_gating_write (
  .clk(clk), .rst_n(lag_slice.rst_n),
  .open_when((butterfly_valid_q && !butterfly_output_q) || product_valid_q[2]),
  .gated_clk(write_clk));
bind slice_butterfly gating_watch #(.KIND(12), .GATE("u_quad_gate")) u_gating_quad (
  .clk(clk), .rst_n(lag_slice.rst_n), .open_when(butterfly_valid_q && butterfly_output_q),
  .gated_clk(quad_clk));

// magnitude and peak
// The read port's data arrives three edges after a request that neither a magnitude word nor
// a clear pushed aside, so we delay the request ourselves rather than trust read_pending.
bind slice_peak gating_watch #(.KIND(13), .GATE("u_abs_gate")) u_gating_abs (
  .clk(clk), .rst_n(lag_slice.rst_n), .open_when(clear || abs_valid), .gated_clk(abs_clk));
bind slice_peak gating_watch #(.KIND(14), .GATE("u_read_gate"), .LAG(3)) u_gating_read (
  .clk(clk), .rst_n(lag_slice.rst_n), .open_when(read_request && !abs_valid && !clear),
  .gated_clk(read_clk));

// replica chain
bind lag_slice gating_watch #(.KIND(15), .GATE("u_replica_gate")) u_gating_replica (
  .clk(core_clk), .rst_n(rst_n), .open_when(bc_valid || bc_clear || !rst_n),
  .gated_clk(replica_clk));

// preamble store
bind caf_preamble gating_preamble_watch u_gating (.clk(clk), .rst_n(rst_n), .we(we), .addr(addr));

// result merger
bind caf_merger gating_watch #(.KIND(17), .GATE("u_exponent_gate")) u_gating_exponent (
  .clk(clk), .rst_n(rst_n),
  .open_when(return_valid && near_returned[2] && surface_returned[4:0] == 5'd0),
  .gated_clk(exponent_clk));
bind caf_merger_buffer gating_buffer_watch #(.ENTRIES(DEPTH), .INDEX(INDEX)) u_gating (
  .clk(clk), .rst_n(rst_n), .write(write), .write_index(write_index));

`default_nettype wire
