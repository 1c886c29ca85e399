*SPEF "IEEE 1481-1998"
*DESIGN "thru"
*DATE "case"
*VENDOR "sawfish-pa"
*PROGRAM "tests/cases/flat_chip"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
i I
o O

*D_NET i 0.02
*CONN
*P i I
*P o O
*CAP
1 i:1 0.01
2 i:2 0.01
*RES
1 i i:1 200
2 i:1 i:2 200
3 i:2 o 200
*END
