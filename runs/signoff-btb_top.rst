Sign-off run of the top, stopped
================================

``signoff run signoff/btb_top.toml -j 4 --record`` ran on the top of the first
full pass (commit d961f7f, runs/first-pass.rst), built on the slice's and the
prefill's routed views and GDS. It was stopped after 40 minutes, before ir,
routing, drc, lvs, gatesim, macros and mutants had reported, so it is no whole
run and wrote no record.

Checks that reported
--------------------

Passed: lock, size, structure, design, placement, equiv, rtl, bench, grid,
parasitics, electrical, corners, coverage and power.

Failed:

- crossings: ``112 crossings with no [[crossing]] entry: u_slice0.rsp_next[1]
  (asynchronous) to u_steer.next_addr_q[43] (clk) ...``. Bits 1:0 of the
  slices' ``rsp_next`` and ``rsp_target`` are constant (addresses are word
  aligned), so the slice's timing view has no arc for them and the top takes
  them as asynchronous. Open.
- slack: ``output_setup/func/SS: -0.025596 ns, ctl_aresetn to ctl_arready; 5
  of 226 endpoints miss``, and hold at FF ``-0.035367 ns, fill_data[337] to
  u_prefill/fill_data[337]; 611 of 2861 endpoints miss`` (TT -33.7 ps, SS
  -0.2 ps), the same in bist and shift. The hold misses come from the top's
  tree, which is not balanced to the prefill's internal latency. Open.
