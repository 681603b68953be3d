R13 The top's second outline
============================

The first top was an L of 342.1 x 483.8 um (165,500 um2 of bounding box), because the
ingress, bank0, bank2 and bank3 were stacked in the west column and 109 um above
bank3 stayed unused. The specification's outline goal is now at most 125,000 um2.
Bank0 moved over bank1 into the south-east quarter, fed from the ingress's east edge,
bank2 stands straight on the ingress, and the AXI unit fills a band between bank0 and
the notch edge. The L is now 342.144 x 345.600 um, 118,245 um2 of bounding box.

The top was placed with views of the partitions' placed databases and judged at the
global route that its placement report runs. A review of the floorplan section
before routing (findings F1 to F9 of the review table) predicted the corner where
bank2's and bank3's buses turn into the AXI band to be full, and the first run
agreed::

    Total  7163039  446697  6.24%  0 / 0 / 0
    [INFO GRT-9011] Tightest area (172.1, 166.4) (174.4, 168.7) um: 116% of what
    detailed routing can fill; 0.2% of the die is above 100%.

The AXI4 pins then started 16 um east of the corner and soft blockages kept global
placement out of the column's east channel and the band's first 16 um::

    [INFO GRT-9011] Tightest area (112.9, 228.0) (115.1, 230.3) um: 108% of what
    detailed routing can fill; 0.0% of the die is above 100%.

A hard blockage was tried once and refused by detailed placement, because it covers
the rows' tap cells (DPL-0033). The new floorplan check of the top then found the
plane pins out of plane order: the ingress's pin regions counted 128 and 64 flit bits
a plane where its ports carry 122 and 50, and the top's unused plane pins followed
their plane's last pin into the next plane's stretch. With both fixed the check
passes and the tightest spot reads 109%, in the channel between bank2 and bank3.

Routed with the partitions' routed views, all built from commit 0948ab1, the top
has no router or antenna violation, and the router's own final report reads setup
+92.2 ps and hold +10.6 ps::

    slow: u_bank0   clock pin 236.9 ps, inside 236.9 ps, leaf clocks at 473.8 ps, -5.4 ps from the top's mean
    slow: u_bank1   clock pin 238.1 ps, inside 236.9 ps, leaf clocks at 475.0 ps, -4.2 ps from the top's mean
    slow: u_bank2   clock pin 219.3 ps, inside 236.9 ps, leaf clocks at 456.2 ps, -23.0 ps from the top's mean
    slow: u_bank3   clock pin 228.0 ps, inside 236.9 ps, leaf clocks at 464.9 ps, -14.4 ps from the top's mean
    slow: u_ingress clock pin 126.5 ps, inside 348.7 ps, leaf clocks at 475.2 ps, -4.0 ps from the top's mean
    18681 cells, 2209.5 um2, 2370 delay cells, SLVT share 3.0%

=================================  ==============  ==============
Figure                             First outline   Second outline
=================================  ==============  ==============
bounding box                       165,500 um2     118,245 um2
utilization over the L             50.4%           69.9%
tightest global-route spot         115%            109%
overflow                           0               0
=================================  ==============  ==============

Sign-off has not yet timed this layout; the whole run of the top decides.
