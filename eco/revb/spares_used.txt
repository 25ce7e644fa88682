# ------------------------------------------------------------------
# spares_used.txt    spare cells used by revision B
# ------------------------------------------------------------------

# Instance        Function in revision B
spare_5_5_flop    INJECT bit 6 (repeat), on the INJECT gate's clock
spare_5_5_nor0    repeat next state, write-data bit 6 and not reset
spare_5_5_buf     repeat_n buffer, near the INJECT register
spare_5_5_inv0    lane 2 arm_n
spare_5_5_nand0   lane 2 keep_n
spare_5_5_oai     lane 2 arm pin
spare_5_6_flop    capture of write-data bit 6, on the capture gate's clock
spare_5_6_inv0    INJECT read, old snapshot bit 6 inverted
spare_5_6_oai     INJECT read, snapshot bit 6
spare_5_7_inv0    ID read, old reply bit 0 inverted
spare_5_7_inv1    true write-data bit 6 from held_data[6]
spare_5_7_nand0   ID read, reply bit 0
spare_7_5_buf     repeat_n buffer, east trunk
spare_5_4_buf     repeat_n buffer, south trunk
spare_3_5_buf     repeat_n buffer, west lanes
spare_3_5_inv0    lane 1 arm_n
spare_3_5_nand0   lane 1 keep_n
spare_3_5_oai     lane 1 arm pin
spare_9_5_buf     repeat_n buffer, east lanes
spare_9_5_inv0    lane 3 arm_n
spare_9_5_oai     lane 3 arm pin
spare_5_3_buf     repeat_n buffer, south lanes
spare_5_3_inv0    lane 5 arm_n
spare_5_3_nand0   lane 5 keep_n
spare_5_3_oai     lane 5 arm pin
spare_2_4_inv0    lane 0 arm_n
spare_2_4_nand0   lane 0 keep_n
spare_2_4_oai     lane 0 arm pin
spare_3_3_inv0    lane 4 arm_n
spare_3_3_oai     lane 4 arm pin
spare_6_2_inv0    lane 6 arm_n
spare_6_2_nand0   lane 6 keep_n
spare_6_2_oai     lane 6 arm pin
spare_9_2_inv0    lane 7 arm_n
spare_9_2_nand0   lane 7 keep_n
spare_9_2_oai     lane 7 arm pin
