Late-kit ECO, trial
===================

The ECO scripts (``eco/``, ``mk/eco.mk``, ``signoff/vcr_eco.toml``, ``check/eco_changes.tcl``) were tried
on the routed database of the first full pass (``POSTED_DEPTH`` 16), not on the closure run's database.
The banned-cell list and the scaled RC rules are written by ``make eco-tech``. The trial's sign-off run
(``signoff run signoff/vcr_eco.toml``, design, bench and power checks left out) ended::

   SIGNOFF FAIL vcr_eco (not signed off): 13 passed; failed: crossings, frozen, routing, drc, lvs,
   clocks, electrical, goals

Slack passed in every mode and corner on the scaled extraction. The later trials stopped in the repair
and routing sessions, and the last left detailed routing with 12,252 violations after its first
iteration. The repair sessions load both corners at once, which the closure work showed to mix the control
clock's latency; they should take one corner a session as the flow's own sessions now do. None of this
is closed, and ``make signoff`` does not run ``vcr_eco`` yet.
