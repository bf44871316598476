# Move the target utilization six points away from the frozen outline
s/^set core_utilization .*/set core_utilization 62.0/
# Ask for a wider outline than the one drawn
s/^set die_width .*/set die_width 330.0/
