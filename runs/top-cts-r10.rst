top-cts-r10: the tree on the placement of top-place-r5
======================================================

The clock trunk and register regions of top-cts-r9 on the placement of
top-place-r5, with the tree's root nets built without the double-spacing rule
(``-apply_ndr none``), since top-grt-r9 spent its rounds taking that rule off
them. The slice's view is the one written from its placed pins with a tree
built in the view session (an estimate). Four threads.

.. image:: img/top_cts_r10.png

What the tools said::

    [INFO FLW-0986] slow: slice clock pins 382 to 386 ps, register mean 588 ps
    [INFO FLW-0986] fast: slice clock pins 270 to 274 ps, register mean 394 ps
    worst slack max -402.05
    worst slack min -88.26
    [INFO RSZ-0046] Found 1499 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1963 hold buffers.
    slow setup: worst slack -0.9, total negative slack -0.9
    slow hold: worst slack 15.1, total negative slack 0.0
    fast setup: worst slack 134.7, total negative slack 0.0
    fast hold: worst slack -3.8, total negative slack -21.1

Diagnosis. After repair one setup path misses by 0.9 ps (the merge data of the
snoop router) and hold misses by 3.8 ps at FF, with 1,963 hold buffers where
top-cts-r9 needed 5,077. The registers' mean arrival of 588 ps rests on the
view's estimate of the slice's own tree (about 204 ps behind its clock pin);
the routed slice's tree is about 300 ps, so the regions must be delayed again
once the views come from the routed slice.

Not checked: global routing (top-grt-r10), sign-off.
