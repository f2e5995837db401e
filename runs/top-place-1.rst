top-place-1: top through placement
===================================

The top was floorplanned on the placed partition's trial abstract (62.2 x 125.3 um at that time), so the L outline came out at 290.2 x 279.2 um rather than the plan's 308 x 296 um estimate. The four partitions stand unmirrored in the lower band with 10.368 um channels, each strip is fenced above its own partition, ``win_wrap`` is fenced in the 8.1 um margin east of ``u_part3``, and the coefficient macros stand against the notch's west edge beside the hub. Nothing is placed in the notch.

Synthesis gave 16,527 cells for the top's own logic, about 10,700 of them in the two FIFOs, whose single storage clock gate left an enable multiplexer on every stored bit. Placement buffered the long broadcast and up-path nets and added hold buffers, which brought the top's logic to 25,199 cells and 8,068 taps.

Figures at SS with ideal clocks on the partitions' trial views (estimates)::

   worst slack max 26.5   tns max 0.0   worst slack min 5.5
   hub to strip 2 / strip 3         +320 / +272 ps
   strip to u_part2 / u_part3       +480 / +481 ps
   win_wrap to u_part0              +203 ps
   u_part3 to win_wrap              +298 ps
   window hops between partitions   +309 ps

A trial global route converged to an overflow of 0 to 51, all at the channel mouths by the inner corner (137%). The worst functional path was the 44-bit final sum in ``u_reduce`` with 26 logic levels. Early sign-off of the placed DEF passed lock, taps, sdc, constrained and exceptions in both modes.
