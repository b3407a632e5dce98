First placement at four lanes
=============================

The first full placement ran at four lanes on the RTL of commit c066421,
with scan flops in, ideal clocks, 5% derate and 0.4 ns of setup uncertainty
at ss_100C_1v60. Global placement was not timing driven in this run,
because each repair pass inside it took over ten minutes at this size.

::

  wns max -2.923
  tns max -102.576
  place: cell     88681 instances     938544 um2
  place: core 6176276 um2, utilization 47.1%

Global routing found no overflow (met1 29%, met2 25%, met3 23%, met4 8%).
Hold at ff_n40C_1v95 before the clock tree was +0.051 ns.

Every failing path lies in the element decoder of the NAL parser, from its
``count`` and ``element`` registers to ``issue_index``, ``bank_new`` and
the decoder's state. The worst path has five ``or4`` cells, at 1.0 to
1.5 ns each at the slow corner. The lane count was changed to three before
this was fixed (see synth-lanes.rst), so the fix is recorded with the
three-lane runs.
