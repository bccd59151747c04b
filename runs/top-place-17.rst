top-place-17: the merged fifth round, placed with padded cells
=============================================================

The RTL and flow are those of commit c212fa9: round 5 of the top RTL as
merged (the RTL of top-place-16) and the flow's one site of padding round
every cell in global placement, which top-place-11 to -16 did not have.
Placement used 6 threads and the placed slice's views, as before.

Synthesis gave 59,526 cells. Setup slack at SS with ideal clocks and
placement parasitics (``make top-timing``), by unit pair:

=================================  ============  ============  ============
Start and end unit                 top-place-15  top-place-16  top-place-17
=================================  ============  ============  ============
final merge, internal              -241          -967          -640 (109)
final merge to tenant state        n/m           n/m           -345 (239)
strip merge 3, internal            -424          -287          -255 (31)
final merge to request buffer      n/m           n/m           -233 (283)
strip merge 3 to slice 7           n/m           n/m           -169 (9)
``rsp_ready`` to result port       n/m           n/m           -110 (37)
WNS                                -424          -967          -640
TNS                                -45,664       -69,480       -123,226
Failing endpoints                  n/m           n/m           797
Cells after placement              65,986        64,924        65,242
=================================  ============  ============  ============

Figures marked n/m were not listed in those runs' records. The padding
spreads the column again, so every path through the column's wire got
slower and TNS rose, while the final merge's own spread, which decided
top-place-16, came out 327 ps better. In 10 um bins the densest is 96.3%,
and six bins are 70% full or more, against 14 on the padded placement of
top-route-5. The final merge still sets WNS, and still needs a region of
its own at the middle of the column. The Vt mix is 9.3% SLVT, 29.2% LVT
and 61.5% RVT. This placement was not taken further.

CI on c212fa9 passed in 698 s, with signoff's mutants on the merged RTL at
27 of 30 (90%) and 20 of 20 control. The new survivor 12 holds
``u_strip_merge2.kept[2]`` at 1 in the first-rank pick of strip 2, and no
case has been written for it yet.
