Clock trunks with a clean-up route over the full range
======================================================

The trunk route of ``clock_trunks_attempt1.rst`` puts the trunks on Metal4 and Metal5 but stops with violations that it cannot remove.
After three passes in the narrowed range the router still reported 558 of them, 214 of which were Metal3 shorts:

::

   [INFO DRT-0199]   Number of violations = 558.
   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
   Metal Spacing        6      0     16    184     10
   Short               10      1    214    110      6

Cause
-----

The trunks reach their Metal1 pins through via stacks, and their Metal4 wire is 0.40 um wide at 0.42 um spacing.
Where a stack lands beside another net's Metal2 or Metal3 wire, or a trunk passes beside a Metal4 signal wire, the fix is to move the other net.
In the narrowed range the router may rip that net up but can only put it back on Metal4 and Metal5, so most of these violations stay from pass to pass.

Change
------

A second ``detailed_route`` follows the trunk route in the same session, with the block's range set back to Metal2 to Metal5.
All nets then have wires, so the router only repairs the violations, and it may move the neighbouring nets onto any layer.
It may also rip up a trunk near a violation and route it again over the full range, so the trunk report must be read after it.
A stage script holding both routes, then the antenna rounds of the ECO, fill and the supply connections, was drafted for the flow but is not part of it, since neither route has finished.

The two routes run in one session on a copy of the ECO database, on four threads.
The session ended in its fourth narrowed pass, at the same 486 violations as ``clock_trunks_attempt1.rst``, before the clean-up route started. It wrote no database, so this attempt has no result.

Not checked
-----------

- Everything after the narrowed route: the clean-up route's violations, the trunk report, the open check, antennas and clock timing.
- Whether the clean-up route moves trunks back to Metal2 and Metal3, and how far.
