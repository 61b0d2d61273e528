# cluster flow targets
