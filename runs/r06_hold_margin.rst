.. ============================================================================
.. r06_hold_margin.rst
.. Wider hold margin against the FF hold miss
.. ============================================================================

===================
r06 Hold Margin
===================

1 Run
=====

Sign-off in r05 found hold at FF short by 1.05 ps on two endpoints, write
data into ``u_desc_bank1``, where the flow's own report had +1.7 ps. The
hold margin of the repair after the clock tree and after global routing was
raised from 5 to 12 ps (``HOLD_MARGIN`` in ``flow/config.mk``), and the stages
from the clock tree to the ECO were run again, followed by the whole
sign-off command. The run was stopped after the timing checks.

2 Result
========

The flow's own report then gave +0.9 ps of hold at FF, on a scan input into
the chain's output register, and sign-off reported:

.. code-block:: text

   fail hold/func/FF: -0.002712 ns (at least 0), u_loader.front_beat[147]$_DFF_P_/QN
        to u_desc_bank0.u_macro/wd_in[147]; 1 of 18100 endpoints miss

The figures before and after are given in the following table.

==========================  ==========  ==========
Figure                      margin 5    margin 12
==========================  ==========  ==========
hold at FF, sign-off (ps)   -1.05       -2.71
endpoints missing           2           1
hold at FF, flow (ps)       +1.7        +0.9
setup at SS, flow (ps)      +31.9       +32.1
==========================  ==========  ==========

3 Decision
==========

A wider margin does not reach the SRAM write-data pins, where the flow's
timing and sign-off's differ by a few picoseconds, so the margin returns to
5 ps and the miss stays pending. The next attempt is a directed fix at those
pins, for example delay cells on the bank write data in the ECO stage, timed
against sign-off's own parasitics.
