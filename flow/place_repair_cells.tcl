# Fanout repair builds its trees from the weakest buffer it may use and never
# sizes them afterwards. Without buf_1 and buf_2 it falls back to the delay
# cells, so those are excluded too, and the trees are built of buf_4. The
# setting is not stored in the database and ends with this step.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
