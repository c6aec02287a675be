.. ----------------------------------------------------------------------------
.. second_signoff.rst : whole sign-off of the fixed layout (run F3)
.. ----------------------------------------------------------------------------

============================
Second sign-off run (F3)
============================

Run F3 rebuilt the chip from synthesis to GDS with the fixes that followed
run F1 (a delay cell ahead of the divider register's other loads, signal
ports on Metal5 of their bond pads, fill keep-outs matched by name), and ran
``make signoff``: the sign-off command whole, then the project's checks. The
bond pad was still configured as a macro with its own views in this run.

1. Results by check
===================

The checks that had finished when this record was written are listed below.
The figures are the sign-off command's.

===========  ========  ==================================================================
Check        Result    Figure or failing item
===========  ========  ==================================================================
lock         pass      2 of 2
design       pass      14 of 14
size         pass      2 of 2
bench        pass      17 of 17
gatesim      pass      22 of 22; latency 15 cycles, spread 0, on the final netlist
coverage     pass      99.1% of lines, 99.0% of branches
mutants      pass      28 of 30, 19 of 20 in control
placement    pass      3 of 3
structure    pass      6 of 6
grid         pass      11 of 11
antenna      pass      no violation
parasitics   pass      3 of 3
electrical   pass      19 of 19
crossings    pass      11 of 11
slack        pass      setup +0.323 ns (func, slow), hold +0.033 ns (shift, fast)
corners      pass      12 of 12
clocks       pass      19 of 19
constrained  pass      19 of 19
sdc          pass      25 of 25
exceptions   pass      3 of 3
power        pass      5 of 5
ir           pass      0.79% on VDD, 0.57% on VSS (limit 3%)
routing      pass      no marker, no open or short, no signal above Metal5; only the
                       stale pending row failed
lvs          pass      22 of 22; SRAMs, pads and bond pads compared at their pins
equiv, rtl   fail      84 bond pads only in the final netlist, once the bond pad had a
                       model as a macro
===========  ========  ==================================================================

The worst setup path is the triplet input ``tbus_d[12]`` into the triplet
capture, 0.26 ns better than in run F1. The worst hold is a scan shift path at
the fast corner. The supply pads carry 5.6 to 18.1 mA (``make pad-em``).

2. Bond pad
===========

With the bond pad given as a ``[[macro]]`` with a Liberty view and a model,
``macros`` is satisfied but ``equiv`` and ``rtl`` fail, because the final
netlist holds 84 macros that the synthesized one lacks. With the bond pad's
LEF and GDS among the platform's views instead, and no ``[[macro]]`` entry,
a partial run on this layout passed ``macros`` (19 of 19) and ``equiv``
(6 of 6). The configuration now takes that form.

3. Not checked
==============

``drc`` and ``macros`` had not finished when the run was stopped, so the
fill and density fixes are unjudged. The kit's stricter antenna deck was not run.
