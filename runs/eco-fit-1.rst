eco-fit-1: the first trial, stopped by a held mask
==================================================

A trial of the refused-FIT change on release 1.4's routed and filled layout,
from the working tree before commit aa1781b. The stage found the three reset
gates, the ``FIT`` header net (``_03199_``, inverted) and the fit unit's own
pair-count test by query: ``net19431`` (count below three, a ``nor4_2``) and
``_09044_`` (its inverse, an ``inv_2``). It took four spares of cluster f8,
the nearest by the late-side wire (187 um against 348 um for f15):

* ``nor2_2`` on the header and the count below three, and an ``inv_2`` after
  it, giving the inverted "FIT taken" into the fit start pulse's reset gate and
  into the clear term of ``stat_fit_reject``;
* an ``inv_2`` on the state bit's data and an ``o21ai_2`` of the header, the
  count of three or more and that inverse, giving the state bit's data with
  the refused ``FIT`` ORed in, ahead of its reset gate.

The nine nets routed in 5.8 s, 973 um of wire on met1 to met3 with 80 vias,
and the splice stopped the run::

    masks changed mcon:58 met1:82 met2:75 met3:24 met4:7 via:42 via2:20 via3:6
    held masks changed met4 via3

``_09044_`` runs 290 um from the fit unit to the decoder in release 1.4, on
met4 for most of it. Any new load on it means rerouting it, and its met4 and
via3 shapes are held. The spare ``nor2_2`` left in the cluster, with one input
on the count below three and the other kept on the tie net, gives a local
inverse instead (run eco-fit-2). Nothing was timed on this trial.
