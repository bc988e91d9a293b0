# Top ECO

# Apply ECOs to the frozen database in a later stage
error "eco: no ECO is defined for tone_mapper"
