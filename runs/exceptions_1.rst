Hold exceptions of the top, run 1
=================================

Every ``set_false_path`` of the project is a hold exception on the top's clock crossings. The slice's
constraints have none; they hold ``scan_en`` by case analysis only. The top has four in ``func.sdc``
on the synchronizers' first-stage ``D`` pins and one on the scan lockup latches' crossing into
``l2_clk``, and two in ``shift.sdc``, on the first-stage ``D`` pins of both directions. In ``func``
each crossing keeps its bound of one ``l2_clk`` period (909 ps, ``set_max_delay
-ignore_clock_latency``), and in ``shift`` setup stays timed at the 10 ns shift period.

``flow/top/exception_paths.tcl`` times the routed top at FF with its extracted parasitics twice, with
a mode's constraints as written and with their false paths taken out, and lists every hold path into
the pins that the false paths name. ``checks/exception_check.py`` compares the two lists. In ``shift``
it fails if any path that the exceptions remove ends at a scan input (``SI``), and in both modes if a
list is missing or unread. ``make own-checks-top`` runs it for both modes.

Run
---

The run was made on the layout of Top routing, run 8 (commit e584862, rebuilt from a clean build
folder), with ``make build/own_checks/exceptions/{func,shift}.{with,without}.txt`` and the check::

    mode shift
    exception set_false_path -hold -from [get_clocks clk] -to $first_stages
    exception set_false_path -hold -from [get_clocks l2_clk] -to $first_stages
    removed 17 hold paths from clk to l2_clk pin D, worst 129.3 ps without the exception
    removed 17 hold paths from l2_clk to clk pin D, worst -171.8 ps without the exception
    removed 34 of 76 paths, 0 of them scan hops
    PASS

==============================  ===============  ===============
paths into the first stages     ``func``         ``shift``
==============================  ===============  ===============
hold paths timed in all         76               76
removed, ``clk`` to ``D``       17               17
removed, ``l2_clk`` to ``D``    17               17
removed, lockup to ``SI``       8                0
scan hops removed               8 (scan off)     0
==============================  ===============  ===============

In ``shift`` the two exceptions remove only the 34 functional paths into the ``D`` pins. With
``scan_en`` at 1 every first stage takes ``SI``, so these paths carry no data, and the worst of them
(-171.8 ps from ``l2_clk`` into a ``clk`` first stage) would be a false violation. Every scan hop into
an ``SI`` pin stays timed, and the lockup latches keep the hops between ``clk`` and ``l2_clk`` out of
hold trouble. In ``func`` the four first-stage exceptions remove the same 34 paths, which are the
asynchronous crossings, and the lockup exception removes the 8 hops from the lockup latches into
``SI``, which carry no data while ``scan_en`` is held at 0.

Check seen failing
------------------

``make own-checks-bad`` adds ``set_false_path -hold`` on the ``SI`` pins of the ``u_read_sync`` first
stages to the shift constraints (case ``exception_hop``) and requires the check to fail with ``FAIL
scan hop out of timing``. It did, on a hop inside ``clk``::

    exception_hop: exit 1, FAIL scan hop out of timing: g_channel[0].u_write.u_read_sync.u_sync.stage1[0]$_DFF_P_/QN (clk) to g_channel[0].u_write.u_read_sync.u_sync.stage1[5]$_DFF_P_/SI (clk)

Not checked
-----------

The lists cover the paths into the pins that the false paths name. Other hold paths are not compared
between the two runs, because no exception reaches them. The check reads the parasitics that the layout flow
extracted for the top's views (``oitc_top.spef``), not sign-off's own extraction.
