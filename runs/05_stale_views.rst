Second whole run: views older than the database
===============================================

The second whole run was not meant as one. A dry run (``make -n signoff``) executed the recipe, because
make runs every recipe line that calls ``$(MAKE)`` even then, and that line also held ``signoff run``.
The recipe now keeps ``signoff run`` on a line of its own.

The run judged a database that the project's own checks had rebuilt after the first run, while the GDS
stayed from the layout before. Sign-off holds the GDS to the database first, so
DRC and LVS failed on that comparison alone::

  fail gds/wires: 828794 shapes of the database are missing from the GDS
  fail gds/cells: 334609 cells differ between the GDS and the database
  error compare: the connections were not compared, since the cells differ

The RTL comparison failed in the same run on ``u_ingress.cap_ready``, because the RTL had changed after
that database was synthesized. Slack, the rest of the layout checks and the electrical limits passed
(setup +0.626 ns, hold +0.024 ns).

The cause was the make recipe: the checks after ``signoff run`` were made with their full prerequisites,
so sources edited during the half-hour run rebuilt the layout under them. The ``signoff`` target now
marks the judged layout as up to date for the checks (``make -o``), so they read exactly the database,
netlist and parasitics that sign-off read. The GDS, views and database are always rebuilt together
before ``signoff run`` starts.
