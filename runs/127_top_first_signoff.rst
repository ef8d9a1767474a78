Run 127: first whole sign-off of the routed top
===============================================

The routed top of run 126 (commit ea5af2d), its GDS with the slices' GDS
merged and the slices' views went through one whole sign-off run. It read
its own parasitics from the layout, although the flow's extraction had
refused the shorts. The run took over 70 minutes with a 29 GB peak, most of
it in DRC. Lines of the report::

  PASS  bench, coverage, mutants, design, size
  OPEN  slack        fail setup/func/SS: -0.25106 ns, g_ingress[0].u_ingress.row_ahead[3]$_DFF_P_/QN
                     to u_distribute.g_slice[4].head_entry[213]$_DFF_P_/D; 815 of 35183 endpoints miss
                     fail output_setup/func/SS: -0.14432 ns, u_slice2/wr_data[159] to mem2_wr_data[159]
  OPEN  electrical   fail slew/func/SS: 1087 pins over; worst load_slew65986/A 0.3101 ns (at most 0.12)
  OPEN  lvs          fail shorts: 877 shorts: mem0_ret_data[113] to mem0_ret_data[170], ...
  OPEN  drc          9 of 12 rule groups fail, 4886 of M4.S.2 among them, around the row channels
  OPEN  gatesim      0 of 20 items passed: amo_conflict_table.sv:98 return_for_reading_entry fails
  OPEN  equiv, rtl   8 of 4744 macro inputs differ: u_slice*/scan_in[0]
  OPEN  structure    8 constant mem*_rd_id[5], 22 unread csr_wdata[31:10]
  OPEN  crossings    45 crossings with no [[crossing]] entry in u_cdc

Hold was met at every corner in both modes. The structure, equivalence and
crossing items were configuration gaps, now listed under [[allow]],
[[inserted]] and [[crossing]] with reasons, and not yet run again. The gate
simulation failures come from random and all-ones starts, where a slice
assertion, disabled only while its rst_n is low, fires in the cycles before
the top's two reset pipelines have reset the slices. The layout faults
(slack, slew, shorts, DRC) are those of run 126, and signoff/pending lists
each with its figure. The remaining checks of the run (power, IR drop,
clocks and routing) had not reported when this record was written, and
their results are not recorded here.
