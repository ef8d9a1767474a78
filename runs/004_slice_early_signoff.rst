Run 004: early sign-off of the placed slice
===========================================

The early sign-off run read the placed DEF with the functional and shift
constraints. Taps, exceptions and the constrained check passed, and the
constraint check failed on two counts::

  FAIL  sdc          14 of 22 items passed, 94 s
    fail input_delay/func: rd_credit[0], ... no [[timing.port]] gives input_ns
      (the SDC has [0, 0.7] ns as written at SS)
    fail driver/func: core_clk: no set_driving_cell for both edges, min and max

The slice's port budgets are not locked, so the sign-off configuration had no
port entries to hold the SDC's delays, drivers and loads to. The clock port
also had no driver, which the limits ask of every port, clocks included.

The constraints now drive core_clk with BUFx4_ASAP7_75t_L like the other
inputs. The configuration needs five port entries, one for each of rd\_*,
ret\_* and wr\_* at [0, 0.70] ns and one for every other port at
[0, 0.47] ns in func, and one for every port at [0, 30]% in shift, all with
the BUFx4_ASAP7_75t_L driver and a 5 fF load. With these in a copy of the
configuration in the build folder the same DEF passed::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  placement    2 of 2 items passed, 8 s
  PASS  exceptions   3 of 3 items passed, 102 s
  PASS  constrained  19 of 19 items passed, 102 s
  PASS  sdc          22 of 22 items passed, 103 s
  SIGNOFF PARTIAL

.. table:: Before and after

   ======================== ========== ==========
   check                    before     after
   ======================== ========== ==========
   sdc items passed         14 of 22   22 of 22
   taps (placement)         pass       pass
   constrained              pass       pass
   ======================== ========== ==========

The port entries still have to go into the project's own sign-off
configuration. Until they do, the early run of CI fails on the sdc check.
