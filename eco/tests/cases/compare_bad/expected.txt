COMPARE FAIL prd_rx
