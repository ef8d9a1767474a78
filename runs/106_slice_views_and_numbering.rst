Run 106: the slice's own views, slices numbered from south to north
===================================================================

The slice's own LEF and Liberty views (117.072 x 145.53 um, SS and FF) were
used for the first time. Four paths of the top failed by 180 to 370 ps after
setup repair::

  u_slice6/rst_n (amo_slice)            594.17  965.87 -371.70 (VIOLATED)
  mem3_wr_data[180] (output)            731.00 1048.66 -317.66 (VIOLATED)
  u_slice3/ret_data[145] (amo_slice)    995.13 1273.50 -278.36 (VIOLATED)
  u_slice6/scan_in[0] (amo_slice)      1075.05 1344.74 -269.69 (VIOLATED)

The slice's rst_n must arrive 580 ps before the clock, because the slice
spreads it to every register and clock gate inside. The last reset stage of
each slice now stands in a small fence beside that pin. The chain into the
slice's scan_in[0] came from the hub, 380 um away; each chain now takes the
nearest flop next and ends with the slice's two reset stages.

The memory paths of the north row ran through the hub. The repair had put
their repeaters over the slices, and legalization moved them to the nearest
rows, which for the west spans of the old numbering were the hub's::

  u_slice0/wr_data[92]        (50.1, 321.8)   205.6
  load_slew112240/Y           (26.3, 289.4)   476.2
  load_slew85508/Y            (25.7, 199.3)   560.0
  load_slew89818/Y            (26.5,  46.4)   768.9

The slices are now numbered from south to north in each column, so the north
slice takes the east span of its column and its repeaters land in the column
channel beside it. Both numberings were placed from the same netlist and
settings.

.. table:: Numbering, same netlist, after setup repair at SS

   ================================ ================ ================
   figure                           north to south   south to north
   ================================ ================ ================
   WNS (ps)                         -513.5           -155.1
   TNS (ps)                         -163,197         -6,148
   cells                            125,981          107,522
   ================================ ================ ================

Two other changes went in with this run. The functional SDC now holds scan_en
and test_mode low, and the layout reads a flow SDC that frees them but does
not time them for setup at 1176 ps, as they switch at the shift rate. The top
uses LVT and RVT cells only, since repair had taken SLVT to 34% of the cells
against a cap of 28%.

The remaining misses are the north row's memory ports (-155 ps), the
response merge into the port output registers (-133 ps, u_merge.g_port[0])
and the slices' rsp_ready (-101 ps, required 718 ps inside the slice and
driven through the merge's arbiter). The first global route overflowed on
370,733 tracks, nearly all in the hub (97,056 north-south and 53,759
east-west in the listed gcells), while the column channels, which carried
most of the overflow in run 104, now hold 1,128.

.. table:: Placed design at SS, ideal clocks

   ===================== ==========
   figure                run 106
   ===================== ==========
   WNS (ps)              -155.1
   TNS (ps)              -6,147.9
   cells                 107,522
   cell area (um2)       13,411
   worst hold (ps)       27.3
   hold buffer area      0.0%
   SLVT cells            0%
   overflow (tracks)     370,733
   ===================== ==========

The stage goal of -59 ps was missed. No hold miss was found at SS with ideal
clocks, FF was not timed, and the early sign-off run reports 16 unconstrained memory
port bits (rd_id[5] and others), which the slice's timing view drives with
no arc.
