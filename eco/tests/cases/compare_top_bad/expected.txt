COMPARE FAIL prd_top start
