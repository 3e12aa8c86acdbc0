# The router's rule check of the whole routed layout, which routes nothing: the count of violations, with each in
# REPORT
proc router_rule_check {report} {
    detailed_route -check_only -output_drc $report -verbose 0
    return [drt::detailed_route_num_drvs]
}
