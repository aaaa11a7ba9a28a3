.DEFAULT_GOAL := model

include model.mk
