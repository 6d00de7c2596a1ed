#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cases.py: SPEF pair for flat_spef.py, and a lane SPEF with a bad line
# ---------------------------------------------------------------------------

import pathlib
import sys

TOP = """*SPEF "ieee 1481-1999"
*DESIGN "txs"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 u_lane0
*2 sink
*3 data
*9 other

*PORTS
out O

*D_NET *3 0.003
*CONN
*I *1:q O *D txs_lane
*I *2:A I *D BUFx2_ASAP7_75t_R
*CAP
1 *1:q 0.001
2 *3:1 0.001
3 *2:A 0.0005 
4 *3:1 *9:2 0.0005
*RES
1 *1:q *3:1 20
2 *3:1 *2:A 30
*END

"""

LANE = """*SPEF "ieee 1481-1999"
*DESIGN "txs_lane"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 q
*2 driver

*PORTS
q O

*D_NET *1 0.0004
*CONN
*P q O
*I *2:Y O *D BUFx2_ASAP7_75t_L
*CAP
1 q 0.0001
2 *1:4 0.0003
*RES
1 *2:Y *1:4 10
2 *1:4 q 12
*END

"""

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
(folder / "top.spef").write_text(TOP)
(folder / "lane.spef").write_text(LANE)
(folder / "lane_bad.spef").write_text(LANE.replace("2 *1:4 0.0003\n", "2 *1:4 0.0003 extra\n"))
