# Slack at the end of a stage, over every corner of the session
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "timing: setup %.3f ns, tns %.3f ns, hold %.3f ns" $setup $tns $hold]
