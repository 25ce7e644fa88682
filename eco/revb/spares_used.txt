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
spare_2_5_flop    lane 0 older_outstanding, on its nearest register's free-running leaf
spare_2_5_buf     lane 0 older_n to the stray AND3 and the next scan input
spare_2_5_nor0    lane 0 acknowledged
spare_2_5_inv0    lane 0 credit_n for the acknowledgement logic
spare_2_5_nor1    lane 0 count[0] and not acknowledged
spare_2_5_nand0   lane 0 count[1] or count[2]
spare_2_5_oai     lane 0 count[2:0] at or below acknowledged
spare_2_5_inv1    lane 0 reset from the stray AND3's reset_n
spare_2_5_aoi     lane 0 older_outstanding next state
spare_4_4_flop    lane 1 older_outstanding, on its nearest register's free-running leaf
spare_4_4_buf     lane 1 older_n to the stray AND3 and the next scan input
spare_4_4_nor0    lane 1 acknowledged, for the count logic
spare_4_4_inv0    lane 1 credit_n from the stray AND3's true credit, for the count logic
spare_4_4_nor1    lane 1 count[0] and not acknowledged
spare_4_4_nand0   lane 1 count[1] or count[2]
spare_4_4_oai     lane 1 count[2:0] at or below acknowledged
spare_4_4_inv1    lane 1 reset from the stray AND3's reset_n
spare_4_4_aoi     lane 1 older_outstanding next state
spare_4_5_nor1    lane 1 acknowledged, near the credit flip-flop, for the credit logic
spare_4_5_inv0    lane 1 credit_n for the logic, near its pin
spare_6_5_flop    lane 2 older_outstanding, on its nearest register's free-running leaf
spare_6_5_buf     lane 2 older_n to the stray AND3 and the next scan input
spare_6_5_nor0    lane 2 acknowledged
spare_6_5_inv0    lane 2 credit_n for the acknowledgement logic
spare_6_5_nor1    lane 2 count[0] and not acknowledged
spare_6_5_nand0   lane 2 count[1] or count[2]
spare_6_5_oai     lane 2 count[2:0] at or below acknowledged
spare_6_5_inv1    lane 2 reset from the stray AND3's reset_n
spare_6_5_aoi     lane 2 older_outstanding next state
spare_8_5_flop    lane 3 older_outstanding, on its nearest register's free-running leaf
spare_8_5_buf     lane 3 older_n to the stray AND3 and the next scan input
spare_8_5_nor0    lane 3 acknowledged, for the count logic
spare_8_5_inv0    lane 3 credit_n from the stray AND3's true credit, for the count logic
spare_8_5_nor1    lane 3 count[0] and not acknowledged
spare_8_5_nand0   lane 3 count[1] or count[2]
spare_8_5_oai     lane 3 count[2:0] at or below acknowledged
spare_8_5_inv1    lane 3 reset from the stray AND3's reset_n
spare_8_5_aoi     lane 3 older_outstanding next state
spare_9_5_nor0    lane 3 acknowledged, near the credit flip-flop, for the credit logic
spare_9_5_inv1    lane 3 credit_n for the logic, near its pin
spare_3_2_flop    lane 4 older_outstanding, on its nearest register's free-running leaf
spare_3_2_buf     lane 4 older_n to the stray AND3 and the next scan input
spare_3_2_nor0    lane 4 acknowledged
spare_3_2_inv0    lane 4 credit_n for the acknowledgement logic
spare_3_2_nor1    lane 4 count[0] and not acknowledged
spare_3_2_nand0   lane 4 count[1] or count[2]
spare_3_2_oai     lane 4 count[2:0] at or below acknowledged
spare_3_2_inv1    lane 4 reset from the stray AND3's reset_n
spare_3_2_aoi     lane 4 older_outstanding next state
spare_5_2_flop    lane 5 older_outstanding, on the branch net above its capture registers' leaves
spare_5_2_buf     lane 5 older_n to the stray AND3 and the next scan input
spare_5_2_nor0    lane 5 acknowledged, for the count logic
spare_5_2_inv0    lane 5 credit_n from the stray AND3's true credit, for the count logic
spare_5_2_nor1    lane 5 count[0] and not acknowledged
spare_5_2_nand0   lane 5 count[1] or count[2]
spare_5_2_oai     lane 5 count[2:0] at or below acknowledged
spare_5_2_inv1    lane 5 reset from the stray AND3's reset_n
spare_5_2_aoi     lane 5 older_outstanding next state
spare_5_3_nor1    lane 5 acknowledged, near the credit flip-flop, for the credit logic
spare_5_3_nand1   lane 5 credit_n for the logic, near its pin
spare_7_2_flop    lane 6 older_outstanding, on its nearest register's free-running leaf
spare_7_2_buf     lane 6 older_n to the stray AND3 and the next scan input
spare_7_2_nor0    lane 6 acknowledged
spare_7_2_inv0    lane 6 credit_n for the acknowledgement logic
spare_7_2_nor1    lane 6 count[0] and not acknowledged
spare_7_2_nand0   lane 6 count[1] or count[2]
spare_7_2_oai     lane 6 count[2:0] at or below acknowledged
spare_7_2_inv1    lane 6 reset from the stray AND3's reset_n
spare_7_2_aoi     lane 6 older_outstanding next state
spare_9_3_flop    lane 7 older_outstanding, on its nearest register's free-running leaf
spare_9_3_buf     lane 7 older_n to the stray AND3 and the next scan input
spare_9_3_nor0    lane 7 acknowledged, for the count logic
spare_9_3_inv0    lane 7 credit_n from the stray AND3's true credit, for the count logic
spare_9_3_nor1    lane 7 count[0] and not acknowledged
spare_9_3_nand0   lane 7 count[1] or count[2]
spare_9_3_oai     lane 7 count[2:0] at or below acknowledged
spare_9_3_inv1    lane 7 reset from the stray AND3's reset_n
spare_9_3_aoi     lane 7 older_outstanding next state
spare_9_2_nor1    lane 7 acknowledged, near the credit flip-flop, for the credit logic
spare_9_2_inv1    lane 7 credit_n for the logic, near its pin
spare_2_3_flop    pipe reset notice, on the second stage's clock leaf
spare_2_3_inv0    notice from the notice flop's QN, to the second stage and wr_ready
spare_2_3_inv1    wr_ready next state inverted
spare_2_3_nor0    wr_ready next state cleared by the notice
