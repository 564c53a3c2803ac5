Top: SRAM clock pins on the register tree
=========================================

Run top-1 and the clock tree experiments before it.

The top's tree takes the engines' clock pins as sinks whose insertion delay
comes from the engine's timing view (about 1.1 ns at the slow corner), so
the tree reaches the engine pins early and the top's own registers about
2.1 ns after the clock port. Sign-off's SRAM read paths (about 6.45 ns from
clock to data at the slow corner) and the SRAM input hold need the macros
clocked with the registers around them, not ahead of them.

First try: the SRAM clock pins were taken off ``core_clk`` before the tree
and each joined the nearest leaf with a free place. Three faults showed in
the arrivals (slow corner, early:late, against a mean register arrival of
2.33 ns)::

   u_prim_store.g_buffer\[0\].g_half\[0\].u_records.u_macro   1.317:1.478
   u_read_port.g_macro\[1\].u_bitmap.u_macro                  1.625:1.822
   u_prim_store.g_buffer\[1\].g_half\[0\]...  on a leaf 815.3 um from its driver

The first two had joined leaves that also drove an engine's clock pin, or a
clock gate, which the tree balances early; the third had no ungated
register leaf anywhere near, since the store's capture registers are behind
their own clock gate. The search now counts only plain registers, skips
leaves that clock a hardened block, and where the nearest leaf is farther
than 100 um puts a copy of that leaf's buffer beside the macro on the same
parent net, which the other macro of the pair then joins. Where the nearest
leaf's parent is full, the next leaf is tried.

With that (top-8), all twelve SRAMs arrive within the spread of the
registers (slow corner, after the tree, placement parasitics)::

   binner pairs        1.949:2.201 and 2.005:2.262
   store pairs         2.449:2.763 and 2.043:2.308
   bitmap macros       2.095:2.367
   mean register arrival 2.108

The tree builder alone, given the SRAM pins as sinks, put each pair on a
leaf of its own at 2.0 to 2.28 ns, balanced just as well, but on a branch
with no register, so the flow keeps its own placement on register leaves.
