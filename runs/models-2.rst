models-2: the protocol model with the busy rule and the refused clear's hold
==============================================================================

The protocol model now has the busy rule of rtl-1 at its own size (a
tenant that already has one request waiting is answered busy while one
request waits behind the first waiting request of each tenant, three
waiting places less one for each of the two tenants), a waiting limit of
three per tenant and three waiting places in place of one and two, and the
refused clear's hold: a clear that does not meet the spill count holds the
tenant's waiting requests until a clear is applied that matches. Two
invariants are new: a tenant with nothing waiting finds a waiting place,
and a held tenant is in spill state. ``make model-protocol-bad`` takes the
busy rule back to the tenant's own limit, and the place invariant must then
fail.

``make model`` ran the four verifiers (Rumur 2025.02.02, gcc -O2 -mcx16,
three threads, beside a twelve-thread detailed route), on the commit that
adds this record:

=============================  ==========  ======  ====================================
Model                          States      Time    Result
=============================  ==========  ======  ====================================
protocol                       6,518,184   60 s    no error
protocol, bad case             -           -       the place invariant fails, as it must
pipeline, 1 position a slot    4,733,914   213 s   no error
pipeline, 2 positions a slot   4,635,898   193 s   no error
=============================  ==========  ======  ====================================

The pipeline model is unchanged since top-timing-2 and explores the same
states. The protocol model explores fewer states than models-1 (8,380,376)
although it has more waiting places, because the busy rule answers a
tenant's second waiting request busy whenever the other tenant's requests
already wait, and the held tenant grants nothing.

No property of the model fails without the clear's hold: in some
interleaving firmware's clear always meets a spill count that has stood
still, and the defect that the hold mends is one of a steady append rate,
which the testbench shows (T44). The model has no enables, so the drain
after an enable and the retire that a start pulse drops (T45, T47) are
not in it.
