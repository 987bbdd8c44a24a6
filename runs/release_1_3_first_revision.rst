Release 1.3 first revision
==========================

The revision stage and its checks were first run in the working tree, between
commits e8e5072 and f71b02e, on a build folder that held copies of release
1.2's databases. Each level's stages up to the ECO were taken as built, the
ECO stage ran again, and the revision followed it. These runs decided the
connection lists, the frozen start and the top's equivalence proof. The
release's own figures are those of its release run (run record: release
1.3).

Connections
-----------

The select and decode nets were found in the routed netlists by
``flow/release_1_3/net_signatures.py``, which sets every register, port and
macro output from 4,096 random patterns, evaluates the cells from their
Liberty functions and compares each net with the wanted function. The
register inputs of a rare decode were biased (``reg_addr`` bits at 0.2, the
TAP's state toward CAPTURE_DR), so that each target was 1 in 2 to 17% of
the patterns::

    partition  status = _042798_        (reg_addr == 0x000)
               rnr    = _042838_        (data_word & selected & !write_access & ring_reset_n)
    top        status = _07031_         (reg_addr == 0x002)
               rnr    = _07027_         (the same read select, with the synchronized ring reset)
               idcap  = _19822_, ~_19823_  (CAPTURE_DR & instruction == IDCODE)

In the TAP, synthesis had folded the capture constants as the specification
expects: bit 28's next state is ``NAND2(QN29, ~idcap)`` and bit 29's
``NOR2(QN30, idcap)``, so the version bits are forced from ``_19822_`` and
``_19823_`` alone. The sign-off's equivalence checks, not the simulation,
prove the result.

Revision stage
--------------

The partition's stage took 3 min 54 s with release 1.2's ECO stage ahead of
it, and the top's, from a rebuilt floorplan, 2 min 55 s. Both starts matched
release 1.2's recorded hashes. The top was rebuilt from its floorplan,
because the start's views of the partition were new in that folder, and
its netlist and DEF still equalled release 1.2's, so the top's flow repeats
across folders as the partition's does. The detailed router left no marker
at either level, and no scene missed sign-off::

    start of cluster: final.v equals release 1.2's (824ef89f905b4aab)
    start of cluster: final.def equals release 1.2's (695f2ee4231b98a4)
    revision: 0 scenes miss sign-off after the revision

``connection-list`` passed on both levels (7 connections with 2 spares in
the partition, 19 with 6 spares in the top), and the frozen check passed 6
of 6 items in the partition and 9 of 9 in the top, with 8 and 15 nets
rerouted. The partition's whole sign-off of release 1.3 passed with 29
checks, the frozen check judged.

Failures and fixes
------------------

The first frozen check stopped before judging::

    ERROR frozen       0 of 1 items passed, 38 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The sign-off reads its start with an OpenROAD older than the layout tool,
which cannot read the layout tool's database. Both configurations now give
the start's DEF, which the stage keeps beside the database.

The first proof of the revised top against the patched RTL ended
undecided::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    equivalence: undecided, exit 2, the stages of synthesis did not serve

The proof follows the stages of a synthesis of the RTL that it proves
against, and release 1.2's proof script took those of the flow's synthesis,
which is of release 1.2's RTL. Release 1.3 gives it the stages of the new
synthesis of the patched RTL, and the same proof then ended equivalent in
15 s::

    equivalence: equivalent, exit 0, the stages of synthesis served

The new synthesis of the patched RTL holds 47,864 partition cells and
16,300 top cells against release 1.2's 47,510 and 16,205 (the sign-off's counts), because synthesis
maps the changed read words afresh. It is only the equivalence checks'
reference, and the layouts keep release 1.2's cells.
