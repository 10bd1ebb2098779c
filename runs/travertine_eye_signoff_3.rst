travertine_eye: third whole sign-off, SIGNOFF OPEN
==================================================

The same layout and commit as `travertine_eye_signoff_2
<travertine_eye_signoff_2.rst>`_ (RTL 7d40ac8, constraints e840ca7),
judged again with the pending list as it now stands, by one whole
``signoff run signoff/travertine_eye.toml -j 4`` from 08:53 to 09:30.

.. code-block:: text

   SIGNOFF OPEN travertine_eye (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Crossings, exceptions, levels (on the lane's passing run of the same GDS
and RTL) and record (20 figures within 2% of ``runs/signoff.csv``) passed.
The one open item is the static IR drop, 1.90% on VDD and 1.91% on VSS
against the top's 1.5% share, as in the second run. The top is therefore not
signed off.
