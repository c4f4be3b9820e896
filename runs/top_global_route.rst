Top: global route and repair
============================

With slew and load repair on global routes, the top's global route stopped with GRT-0232. The repair had added 60,511
buffers and 21,821 hold buffers, and 5,644 gcell edges were short of free tracks, up to 485%. The buffers went on long
nets across the strip, where the router's own estimate, not any limit, asked for them.

The repair on global routes was skipped at the top, keeping the repair on placement and after the clock tree. The next
global route closed with no overflow (21,654 edges over the adjusted capacity, all with free tracks), at -74.8 ps setup
and -43.8 ps hold at FF (``rx_data`` into port 3's ingress).
