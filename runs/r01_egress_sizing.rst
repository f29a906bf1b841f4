Egress staging depth
====================

The staging depth per fabric port (``EGRESS_ENTRIES``) is chosen as the
value whose count is nearest 50,000 cells among the values whose workload
run meets the throughput goal of 990 beats per 1,000 cycles in and out.
We built the design at commit 2c06469 three times, changing only the
localparam in a scratch copy, and ran the bench (all ten runs, through the
sign-off command's ``design`` and ``bench`` checks) and synthesis at the slow
corner for each.

Results
-------

.. list-table::
   :header-rows: 1

   * - entries
     - beats in / kcycle
     - beats out / kcycle
     - flag_heavy in
     - synthesized cells
     - flops
     - bench
   * - 1
     - 967
     - 962
     - 998
     - 50,156
     - 13,879
     - 10 of 10 pass
   * - 2
     - 1000
     - 1000
     - 998
     - 52,630
     - 16,191
     - 10 of 10 pass
   * - 3
     - 1000
     - 999
     - 998
     - 56,646
     - 18,503
     - 10 of 10 pass

One entry misses the goal by 23 beats in and 28 out, as expected. The
workload sends addresses with random bits [9:8], so a port regularly gets
two writes in a row while another idles, and a single entry cannot cover
the two-cycle read latency of the write buffer at half rate. Two and three
entries both meet the goal, and two is nearer 50,000 cells, so
``EGRESS_ENTRIES`` stays at 2.

Notes
-----

- The counts are synthesized instances (21 macros included) before the scan
  swap and placement repair. The placed count of the chosen value is in the
  run table.
- The figures come from one seed of the workload run. Other seeds were not
  run for this choice.
