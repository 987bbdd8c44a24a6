Release 1.2 top equivalence
===========================

``make RELEASE=1.2 cluster-equiv`` proves the top's placed netlist equal to
release 1.2's RTL of the top. The eight partitions are boxes given by their
slow timing view and are compared at their pins. scan_en is held at 0, as
the func, bist and tap modes hold it, and scan_out is taken off both sides.
test_mode is not held, so the claim covers both of its values. The proof
takes 12 s on four threads.

Cause of the first failure
--------------------------

The first run, with the partition's equivalence script on the top, ended
not equivalent in the first cycle at P7's scan_in[7]. The top's share of
each scan chain starts at P3's scan_out and ends, through a lockup latch,
at P7's scan_in, while the RTL joins P3's scan_out to P7's scan_in
directly. The netlist therefore drives that pin from a latch and the RTL
from a box output. This is a real difference in the wiring, and no
functional mode sees it, because the partition reads scan_in only while
scan_en is high. The partition's own proof shows this. With scan_en held at 0
its netlist equals an RTL that has no scan path. As long as the two designs
disagreed at P7, the stages of synthesis could not guide the proof, no
register was paired, and the diagnosis named the spine head's llr_data
flip-flops. These were symptoms. A scan flip-flop with scan_en low stores
the complement of its data input exactly as the flip-flop that it replaced,
and the reference's array names (SYNTH_FLAT_ARRAYS) make no difference,
because the top's synthesis does not use them.

A second and smaller fault was found in the stages themselves. The top's
synthesis writes the partition into them as an empty module, which the
checker takes to hide the box's library cell, so it left one stage out.

The fix leaves P7's scan_in open in the reference, in a copy of the netlist
and in copies of every stage, and drops the empty module from the copied
stages. The other partitions' scan_in pins are still compared, and they agree,
because the netlist joins them as the RTL does.

============================================  ===========  ================  ======================================  ======
Run                                           P7 scan_in   Partition module  Result                                  Time
                                                           in the stages
============================================  ===========  ================  ======================================  ======
first run                                     compared     kept              not equivalent, cycle 1, P7 scan_in[7]  13 s
empty module dropped                          compared     dropped           not equivalent, cycle 1, P7 scan_in[6]  19 s
pin open, module kept                         open         kept              equivalent, one stage left out          11 s
``cluster-equiv``                             open         dropped           equivalent                              12 s
``cluster-equiv`` on the routed netlist       open         dropped           equivalent                              11 s
(``CLUSTER_EQUIV_NETLIST``)
``cluster-equiv-fails``                       open         dropped           not equivalent, exit 1, cycle 112,      28 s
                                                                             P3 coef_in_data
============================================  ===========  ================  ======================================  ======

Registers
---------

When registers are paired by name, 3,178 of the RTL's 3,199 register bits
have a flip-flop in the netlist. The other 21 are bits that nothing reads,
and synthesis removed them: the low six bits of low_part in both root units,
three bits of inverse33 and six of inverse30 in column 2. The netlist's
storage cells without a partner are 239 clock gates, which are taken as
enables, 9 lockup latches and 16 spare flip-flops. None of them lies in the
cone of a compared point. These figures come from a separate names-only run
of the checker (4 minutes), which is not part of the target.

The damaged copy
----------------

``cluster-equiv-fails`` makes the full adder in front of
u_matrix.u_column1.u_multiplier0.sum_row[11] a half adder, with its carry
input left open. The proof ends not equivalent with exit 1 at a coefficient
data pin of P3, after about 110 cycles. The bit changes from run to run
(63, 17, 33, 16 and 36 were seen), so the target accepts any coefficient
data pin of P3 or P4, which are the only partition pins that the matrix
pipeline's data reaches.

Proof without the partition's views
-----------------------------------

The slow view exists only once the partition is routed, so
``make RELEASE=1.2 cluster-equiv-synthesis`` runs the same proof on the
synthesized netlist with boxes taken from the partition's RTL header. The
header is written on every run as a ports-only module with the blackbox
attribute, by the script that serves the per-unit synthesis, and is read
with the top's RTL. The reference's boxes file then carries the ports to
the netlist side. scan_en is held at 0 and P7's scan_in is left open, as
in ``cluster-equiv``. From an empty build folder the target synthesizes
the top and proves it in 14 to 16 s over two runs, with no partition build and 0.8 GB of
memory in the checker.

The header and the slow view declare the same 41 ports (790 bits) with the
same directions, so the boxes are compared at the same pins. The header
says nothing of the partition's timing.

The stages needed one change. With a library cell for the box, the empty
partition module is dropped from the stages. With the header, the checker reads
each stage without the reference's boxes file, so a first run that dropped
the module left every stage out, each for an instance of a module defined
nowhere (the excerpt is in tools/logs). That proof still ended equivalent, without guidance. The module is now
dropped only where a library cell describes the box, and the stages serve.

On the synthesized netlist P7's scan_in would agree without being opened,
because the lockup latch is added at placement. It stays open so that both
targets make one claim. With it open, a separate run of the same script
with header boxes also proved the routed netlist, where the latch drives
the pin.

=================================  =======  ======  ============  ==================================  ====
Run                                Netlist  Box     Build folder  Result                              Time
=================================  =======  ======  ============  ==================================  ====
``cluster-equiv-synthesis``        synth    header  empty         equivalent                          16 s
``cluster-equiv-synthesis-fails``  synth    header  synthesized   not equivalent, exit 1, frame 107,  39 s
                                                                  P3 coef_in_data[36]
``cluster-equiv-synthesis-fails``  synth    header  empty         the same                            41 s
first run, module dropped          synth    header  synthesized   equivalent, every stage left out    10 s
P7 scan_in compared                synth    header  synthesized   equivalent                          8 s
routed netlist                     routed   header  routed        equivalent                          10 s
``cluster-equiv``                  synth    view    routed        equivalent                          12 s
``cluster-equiv``                  routed   view    routed        equivalent                          13 s
``cluster-equiv-fails``            routed   view    routed        not equivalent, exit 1,             30 s
                                                                  P3 coef_in_data[63]
=================================  =======  ======  ============  ==================================  ====

The damaged run names the changed half adder as the suspect cell. The
synthesis alone takes about 5 s. Continuous integration does not run the
target yet, because its list of checks does not name it.

Not checked
-----------

- Glitches on clocks and resets, and clock domain crossings. The control
  rule is off as in the partition's proof, and the sign-off command's
  crossing check covers the crossings.
- Shift, with scan_en high, and the wiring of the top's share of the chains
  into P7.
- The inside of the partitions, which the partition's own proof covers.
- That the header and the slow view agree. They were compared once, and
  neither target checks it.
