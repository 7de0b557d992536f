// Record hold check

module record_hold_check (
  input  logic rst_n,
  input  logic refit_busy,
  input  logic watched_phase,
  input  logic record_held
);

  always_comb begin
    if (rst_n && refit_busy && watched_phase) begin
      assert (!record_held);
    end
  end

endmodule

// watch the phase that starts the next channel
// start_allowed is read only in PHASE_SELECT while the refit is busy, so a
// record never held there leaves its ~record_held term at 1.
// WATCH_FINISH moves the check to the phase that waits for the record to
// be taken, where it is expected to fail.
bind mpc_scheduler record_hold_check u_record_hold_check (
  .rst_n         (rst_n),
  .refit_busy    (refit_busy),
`ifdef WATCH_FINISH
  .watched_phase (phase == PHASE_FINISH),
`else
  .watched_phase (phase == PHASE_SELECT),
`endif
  .record_held   (record_held)
);
