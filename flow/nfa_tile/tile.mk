# tile flow targets
