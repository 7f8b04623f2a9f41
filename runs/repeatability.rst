Repeatability of the routing repair
===================================

Two clean builds of commit 2710491 (the step-by-step build and the clean rebuild of ``release.rst``) gave the same detailed routes and different final layouts. ``scripts/compare_builds.py`` on the two build folders shows where they part:

.. code-block:: text

   engine/6_final.gds                   same      ec33c22204677a8a
   engine/6_final.slow.spef             DIFFERENT 6c504cd507842734 dea314c15aa0befa
   separator/routed.odb                 same      11a290af96896700
   separator/eco_repaired.odb           same      a8d9dfab5a10dc25
   separator/eco_split_1.odb            same      80cbc1528fbe2d5b
   separator/eco_split_2.odb            same      c4eaef3790c3a2d4
   separator/eco_balanced_1.odb         DIFFERENT e972a8720826613d 3a9c6e553831fb14
   separator/6_final.gds                DIFFERENT 06956e5c17bba7ea 13c8a9da19448ae7
   engine figures: 92 of 92 the same (run times left out: rtl_simulation_s)
   separator figures: 47 of 100 the same (run times left out: rtl_simulation_s)

The SPEF files that differ at the engine, and the SPEF of ``eco_split_2`` extracted in each build, differ in their ``*DATE`` line alone.

The first step that differs
---------------------------

The repair was then one OpenROAD session. A copy of it wrote a fingerprint after every edit and route: the sorted placement (name, location, orientation, master, status), the sorted connections of every pin, the sorted global-route guides of every net, and the database after each detailed route. It ran twice side by side at 8 threads from the ``routed.odb`` of 2710491.

.. code-block:: text

   step                 kind    run 1             run 2
   design_legalized     place   7bcfe07dbfce19fa  7bcfe07dbfce19fa
   design_guides        guides  3a9c4388c4ded78d  3a9c4388c4ded78d
   design_routed        odb     a8d9dfab5a10dc25  a8d9dfab5a10dc25
   split_1_guides       guides  f7da8773bf8b2423  f7da8773bf8b2423
   split_1_routed       odb     80cbc1528fbe2d5b  80cbc1528fbe2d5b
   split_2_guides       guides  633ec260ea9cc5a2  633ec260ea9cc5a2
   split_2_routed       odb     c4eaef3790c3a2d4  c4eaef3790c3a2d4
   balance_1_padded     place   71ee895d87108ff6  71ee895d87108ff6
   balance_1_padded     conn    c09cf7bff55f187d  c09cf7bff55f187d
   balance_1_legalized  place   16897c83cc1684d3  16897c83cc1684d3
   balance_1_guides     guides  5ceb14024c306afd  cb4360294bd2fe77

The first balance round made the same edits in both runs (every line that it prints, the placement and the connections after legalizing are the same), and the incremental global route that follows (``global_route -end_incremental``) gave 10 of the 1,328 nets that it routed other guides: ``clknet_2_0_0__170_``, ``net11360``, ``net8002``, ``net9161``, ``net9211``, ``net9304``, ``net9353``, ``net9361``, ``net9365`` and ``net9367`` (137,915 and 137,914 guides in all). From there the detailed route, the extraction and every later round follow different layouts.

The same round, started in a fresh session from the database and SPEF that the one-session flow had written before it (``eco_split_2``), repeated exactly in two runs side by side, guides and routed database alike. Its edits were not those of the one-session round (placement after padding 29d01d61 against 71ee895d), because that round timed the layout with what its session held from the steps before. It also repeated with the session's heap laid out differently before the round (20,000 and 200,000 strings held in Tcl), and after one incremental route and detailed route of 131 other nets in the same session. So the difference is carried by state that the one-session flow builds up in the router over its earlier steps, which were three incremental routes with their detailed routes, two extractions in child sessions and their SPEF reads. Which part of that state it is was not isolated.

Candidates ruled out
--------------------

- The script's own loops and sorts. Every decision of the round was the same in both runs. The script walks the block's objects in database order and keys its dictionaries by name, and no name or value comes from the clock or a process id.
- The extraction session. Its SPEF differs only in the ``*DATE`` line, which ``read_spef`` does not use.
- Legalization. The placement after it was the same in both runs.
- The multi-threaded detailed router. Given the same guides it gave the same database in every pair of runs here, and the detailed route stage repeats across clean builds.

Fix
---

Each step of the repair is now a stage of its own, a fresh OpenROAD session that reads the database of the stage before and writes its own with a hash of its inputs, so that no incremental route follows another in one session. A stage whose result the next one times is extracted in a session of its own, and the next stage reads that SPEF. ``write_spef`` stamps the time of the run into the header, so the flow writes every SPEF through ``write_build_spef`` (``flow/common/spef.tcl``), which sets ``*DATE`` to ``SOURCE_DATE_EPOCH``, the commit's time as the Makefile gives it. The thread count stays at 8.

The eight stages ran twice side by side at 8 threads from the ``routed.odb`` of 2710491, in two build folders, and every database came out the same:

======================  ================  ================  =====
Database                Run 1             Run 2             Time
======================  ================  ================  =====
``eco_repaired.odb``    a8d9dfab5a10dc25  a8d9dfab5a10dc25  149 s
``eco_split_1.odb``     332da0fb436d39bf  332da0fb436d39bf  174 s
``eco_split_2.odb``     1e8724de112bef53  1e8724de112bef53  148 s
``eco_balanced_1.odb``  e7b0f8422607a701  e7b0f8422607a701  381 s
``eco_balanced_2.odb``  35c1b66b4225351f  35c1b66b4225351f  150 s
``eco_balanced_3.odb``  3fea4c75a327f8b1  3fea4c75a327f8b1  123 s
``eco_hold.odb``        30b023cf7fc35326  30b023cf7fc35326  191 s
``eco.odb``             2081696aab1f383c  2081696aab1f383c  203 s
======================  ================  ================  =====

The stages take 1,519 s against 1,693 s for the one session. Their first database is the same as the one-session flow's, and from the first split on the layouts differ from it, because the split cells now take their numbers per kind of cell.

Clean runs
----------

Two ``make signoff`` runs of commit 9085a8a, in two fresh clones side by side, gave the same results byte for byte at both levels (``scripts/compare_builds.py``): the engine's and the top's GDS, netlist, DEF and three SPEF files, every database of the top from ``routed.odb`` to ``eco.odb``, both levels' Liberty views and the top's abstract. Both sign-off reports hold the same verdicts and figures, run times aside. The top failed its electrical check in both, on nets that the stages after the split slowed, so three stages were added at the end of the repair (a third split pass after the hold stage, and a fourth split pass and a second antenna pass after the antenna stage, ``release.rst``), and the release commit was run twice again.

The release commit, 2113210, ran twice in the same way, and the two build folders matched again: the same results of both levels byte for byte, from the engine's GDS to the top's three SPEF files and its hand-off views, the same databases for all eleven repair stages, and the same verdicts with all 92 figures of the engine and all 100 of the top the same, run times aside (``release.rst``). Both runs took 2 h 1 min.

Not checked
-----------

The internal state of the global router was not read, so the mechanism inside it stays unknown. The antenna stage still runs its repair and detailed route in rounds in one session; it repeated in the pair above, and the detailed route stage, which does the same, repeats across clean builds. Repeatability was tried at 8 threads only and on this machine only.
