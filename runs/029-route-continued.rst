Detailed routing continued on run 023's capped route
====================================================

Run 029 asked whether the capped route of ``make signoff`` can be carried on in a later session
rather than routed again. Run 023's ``5_2_route.odb`` (detailed route after iteration 0, with its
global-route guides still in the database) was given to ORFS's detailed-routing step as its
input, with ``DETAILED_ROUTE_END_ITERATION=4``, at 6 threads.

The router did not carry on. It ran pin access (24 min), track assignment over every net and a
new iteration 0 whose progress lines read like a first route, and its memory stood at 25.8 GB
at 20% of that iteration. It then stopped with DRT-1231 on five flop D pins that had no access
point, for example ``u_record_intake.g_conn[23].held_q[30]``. The wires of those five nets were
removed and the step started again, but was stopped before the end of pin access, because the
first attempt had shown no saving over a new route from global routing (run 030 routed
iteration 0 from global routing in 36 min at 12 threads).

So a capped route is not carried on: a longer route starts again from the global route with a
higher ``DETAILED_ROUTE_END_ITERATION``.
